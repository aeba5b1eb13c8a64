Clean sign-off run 4
====================

The fourth ``make signoff`` from a clean clone, with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO, at commit 1d8094e, which drops the lane's old routing hook that stopped clean run 3 (runs/signoff_r3.rst)::

    git clone /work/main release_run4
    cd release_run4 && env -i PATH=$PATH HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make signoff

It started at 23:10. Three later commits were pulled into its checkout while it ran, each before any step that reads what it changes:

- at 23:20, during the lane's clock tree: commit 2910e68 (``flow/scripts/eco_a1.tcl``, the A1 ECO's fallback when the east column runs out of a spare type) and commit 5ca7371 (records only);
- at 01:07, during the top's detailed routing: commit 7cc8019 (signoff/pending without the three A1 rows that run a1_r5 no longer fails, eco/README.rst and runs/runs.csv). The A0 sign-off reads signoff/pending too, but none of its rows names the A0 configuration but the project's own ``check_targets``.

The A0 part of the run is therefore that of commit 1d8094e, and the A1 part that of commit 7cc8019. The clone has no ``../shared/lock`` beside it, so sign-off's lock check had nothing to compare there (N/A); in the working checkout the copies equal the locked files (``rsync -rl --exclude pending ../shared/lock/ .`` changed nothing, and the lock check passes there).

.. list-table::
   :header-rows: 1

   * - part
     - start
     - minutes
   * - lane, synthesis to placement
     - 23:10
     - 10
   * - lane, clock tree and global routing
     - 23:20
     - 11
   * - lane, detailed routing
     - 23:31
     - 27, 0 violations
   * - lane, fill, final report, GDS, views
     - 23:57
     - 4
   * - top, synthesis to placement
     - 00:01
     - 6
   * - top, clock tree and global routing
     - 00:08
     - 12
   * - top, detailed routing
     - 00:19
     - 53, one violation left (the M3 spacing of ``net1844`` under the VSS via stack, as in clean run 2)
   * - top, routing ECO stage and lane clock trim
     - 01:12
     - 4, two repair passes, 0 errors; three lane clock buffers change flavor
   * - top, fill, final report, GDS
     - 01:17
     - 3
   * - lane sign-off, beside the top's flow
     - 00:01
     - 14, at 6 jobs
   * - top sign-off, beside the A1 ECO
     - 01:19
     - 18, at 10 jobs
   * - project's scripts on A0, beside the A1 ECO
     - 01:37
     - 17

The lane's netlist and DEF are identical to those of lane run r6. The top's placement, tree and global routing are identical to clean run 2's, and so is its detailed routing, which again ended on the single M3 spacing violation of ``net1844``. The routing ECO stage of commit 8e16e49 then took the course that it took in top run r15 (two passes, ``net1844`` and ``stall_count[63]`` routed again), and the lane clock trim gave the same three buffers another flavor. The final netlist and DEF are identical to those of top run r15 (variant ``r2eco``), so the A1 ECO of this run starts from the database on which runs a1_r3 and a1_r5 ran.

Verdicts, A0
------------

``SIGNOFF PASS cabac_lane``, 26 checks passed, with ``--record``: setup +15.2 ps, hold +15.0 ps, 28.55 mW, 2,014.5 um2 of cells, the figures of lane run r6.

``SIGNOFF PASS livenza_cabac``, 28 checks passed (lock, frozen, antenna, rebuilt, faults and record not applicable), with ``--record``: setup +37.6 ps at SS, hold +3.2 ps at FF, port skew 55.4 ps at FF against 55.6 ps, routing, DRC and LVS clean, 123.4 mW, IR drop within its share, mutants, coverage, bench (15 runs), gate-level simulation, equivalence and the levels check on this run's lane verdict. The figures equal those of top run r15, so runs/signoff.csv did not change.

The project's scripts on A0, each with its failing case:

- four-state reset simulation of both levels: PASS;
- scan shift simulation of all 18 chains on the routed netlists: PASS, and the two damaged lane copies fail;
- flat timing of both levels with the sign-off parasitics: PASS in all four sessions; setup +41.5 ps at SS, hold +3.2 ps at FF and +26.0 ps at SS, inside the lanes +35.5 and +15.0 ps; the lanes' clock offsets from the top's mean at most 13.6 ps at SS (lane 2) and -11.4 ps at FF (lane 1), against 15 ps; its two failing cases fail;
- the IR share: PASS (lane 0.74%, top 1.14%, both levels 1.87%), and its failing case fails;
- the target checks: every item passes but utilization, 57.2% over both levels against the plan's 54% with 3 points allowed, which signoff/pending lists; the damaged copies fail on the keep-out, a spare flop's clock and the IR shares;
- the GDS XOR's failing case: the copy with one cell moved fails.

A1 part
-------

The A1 ECO started at 01:19, beside the top's sign-off, with 4 threads, on the database above. It takes the course of run a1_r5 on the same database, check for check: 10 errors at rerouted nets after the first routing pass and 5 after repair pass 1. When this record was first written, at 02:00, it was in repair pass 2, and A1's sign-off, its scripts and the XOR had not run.
