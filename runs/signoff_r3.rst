Clean sign-off run 3 (stopped)
==============================

The third ``make signoff`` from a clean clone, with its own empty build folder and an empty home, 8 flow threads, at commit f0980cb::

    git clone <repository> release_run3
    cd release_run3 && env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 21:46. At 22:38, while the lane was in detailed routing, commit 5697aa6 was pulled into its checkout; that commit changes only ``flow/scripts/eco_a1.tcl`` and ``eco/a1_spare_cones.v``, which no step before the A1 ECO reads. The run gave no verdict and was stopped at 23:09.

What happened
-------------

The lane ran from synthesis to detailed routing as in lane run r6: no global-routing overflow, and the detailed router ended with 0 violations after 1,844 s. The lane's configuration still named ``flow/scripts/route_eco.tcl`` as the hook after detailed routing, and that script had become the top's routing ECO stage in commit 8e16e49, which reads the top's ``ROUTE_ECO_SUPPLIES``::

    source flow/scripts/route_eco.tcl
    Error: detail_route.tcl, 73 can't read "::env(ROUTE_ECO_SUPPLIES)": no such variable

So ``5_2_route.odb`` was never written. ``make signoff`` went on past the failed step, as it does to list every miss:

- The lane's sign-off ran on the missing database: ``SIGNOFF FAIL cabac_lane``, with size, design, bench (13 of 13 runs), coverage (99.3% of lines and of branches) and mutants (90.0%, and 95.0% in control logic) passing, and every check that reads the database failing on the missing file.
- A1's synthesis and the top's flow both made the lane's abstract again, so two detailed routings of the lane ran side by side in the same folder. The run was stopped there.

No lane had been built between commit 8e16e49 and this run (top run r15 reused the routed top of clean run 2), and the lane flow of CI stops at global placement, so nothing had run the hook. Commit 1d8094e drops the hook from the lane's configuration: the lane's router has left no error in lane run r6, in clean run 2 and here, and sign-off's routing check judges what it leaves. Clean run 4 started from that commit at 23:10.

``make signoff`` runs on after a failed step so that one run lists every miss. When the lane's flow fails, the two steps that wait on the lane's abstract make it again at once and side by side; that waste is left as it is, since a passing lane flow runs once, before both.
