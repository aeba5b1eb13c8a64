Clean sign-off run 20, candidate, stopped
=========================================

The twentieth ``make signoff`` from a clean clone, of commit 1ba5a55, cloned beside the locked limits with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO::

    git clone <repository> release_run20
    cd release_run20 && git checkout 1ba5a55
    env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 03:52, while top run r18 (runs/top_r18.rst) of the same commit ran its sign-off and A1 ECO in the working checkout, as the candidate release run of the mended stream input stage. Run r18 then showed that the A1 testbench patch of this commit fails A1's bench with seed 1 (a random decoding substream with a first offset of 511), which commit 966b93b mends, so this run could not end in SIGNOFF PASS for A1. It was stopped at 06:23, 151 minutes in, while the fill step after the top's post-route timing stage ran, to leave the machine to run r18's A1.

What it shows
-------------

That the committed files of 1ba5a55 rebuild run r18's layout in a clean clone, compared file for file:

- The lane's ``6_final.v`` and ``6_final.def`` equal those of the lane in the working checkout, whose sign-off repeats clean run 19's, so the lane's inputs give the same lane in three builds.
- The top's clock step took the same decisions (the ring wrap registers at +64.5, +40.6, +13.3 and -24.4 ps from the mean with their branches fed 0 to 3 levels up, and 3 levels taken), its constraints after the tree (``4_cts.sdc``) are equal, and global routing gave the same 169,407 um.
- The top's database after detailed routing, after the routing ECO stage and after the post-route timing stage (``5_2_route_timing.odb``) are byte for byte those of run r18, and the two stages' reports are equal but for their run times.
- A1's synthesis is run r18's first, line for line, but for the source paths that it records.

The lane's sign-off, beside the top's flow, gave ``SIGNOFF PASS cabac_lane: 27 passed`` with setup +18.5 ps, hold +7.9 ps, 1,804.5 um2 and 16.91 mW, as in clean run 19. No step of the top after the post-route timing stage ran, and the A1 ECO had not begun.

What it does not show
---------------------

It is not a release run: its A1 would have failed as run r18's first A1 did, and its A0 was not signed off in it. A release run of a commit at or after 966b93b remains to be made.
