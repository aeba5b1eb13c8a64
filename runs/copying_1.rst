Run copying_1: the reset of the lane control's copying register
================================================================

The lane control's ``copying`` register (``rtl/lane/lane_control.v``) is set when the lane begins to copy the set in its snapshot slot into its context store and cleared when the copy ends. The lane begins a copy only while the register is clear. Its reset is therefore what lets a lane restore a set after a core reset that came during a copy, and after power-up, where the register comes up at either value. A copy of the lane control without that reset (the line ``copying <= 1'b0;`` of the reset branch left out) passed every test in CI at commit 4a6b2fe: no test reset the core during a copy, the bench's Verilator model starts every register at 0, and the four-state harness made no restore.

Run copying_1 checks the two tests that the testbench and the four-state harness now have for it, at the commit that adds this record, on the RTL of release 1.4 (commit 8cee5df) and on that copy. Tools: Verilator 5.046, Icarus Verilog 13.0, the sign-off command 1.6d.

Top-level testbench
-------------------

``+test=reset_core`` ends with a second core reset while lane 2 copies a set that lane 1 saved into its slot. The reset comes 90 cycles after lane 2's START from the snapshot, after ``LANE_STATUS2`` was read as loading with a full slot holding tag 77; the copy takes 256 cycles. After the release ``LANE_STATUS2`` must read idle with an empty slot, and lane 2 must restore the next set that lane 1 saves, with tag 88, and code its substream.

The bench was built with the bench check's own Verilator command, once on the RTL and once with ``rtl/lane/lane_control.v`` replaced by the copy, and each of the twelve runs ran with ``+verilator+seed+1``:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - release 1.4
     - ``+test=reset_core`` passes (second reset 90 cycles after lane 2's START)
   * - the copy without the reset of ``copying``
     - ``+test=reset_core`` fails: "lane 2 restoring the first set after a core reset during its copy: no transfer on any port for 20001 core cycles", at core cycle 38,928; the other eleven runs pass

``signoff run --only lock,design,bench`` passed all twelve runs on the RTL of A0 (``signoff/livenza_cabac.toml``) and of A1 (``signoff/livenza_cabac_a1.toml``, with ``eco/a1_tb.patch`` made again against the new testbench, with its changes unaltered).

Four-state reset harness
------------------------

The top's harness in ``scripts/reset_x.v``, after its register reads, sends a SAVE with tag 5A to lane 3 and a terminate bin, END and START from the snapshot with tag 5A to lane 0, waits 800 core cycles, and reads ``LANE_STATUS0`` and ``LANE_STATUS3``, whose states must both be 2 (encoding). The unknown outputs are sampled throughout, as before.

.. list-table::
   :header-rows: 1

   * - target
     - RTL
     - result
   * - ``make reset-x``
     - release 1.4, A0 and A1
     - pass: lane 0 restored its set and both lanes read encoding
   * - ``make reset-x-fails``
     - the return queue without the reset of ``ret_valid`` (both harnesses), and the lane control without the reset of ``copying`` (the top's harness)
     - fails as required: ``MISS ret0_valid`` and ``MISS ret_valid`` as before, and "MISS lane 0 state 1 after its START from the snapshot, expected 2". In Icarus the unknown ``copying`` makes the lane's slot check unknown, the copy does not begin, and lane 0 stays loading

Not covered
-----------

The lane's own testbench has no core reset during a copy: its ten runs (``signoff run signoff/cabac_lane.toml --only bench`` on a copy of the tree with the lane control changed) all pass on the copy without the reset of ``copying``. The lane configuration's mutants and coverage checks also run the top-level bench, whose ``+test=reset_core`` fails on that copy as above. The sign-off command's mutants check draws its mutants from the RTL's text, and its draw does not hold this one: in CI at the commit that added these tests (``.ci/run`` on a clean clone, exit 0 after 561 s), it caught 29 of 30 and 19 of 20 at the top and 28 of 30 and 19 of 20 in the lane, as in release 1.4, with no mutant on line 172 of the lane control. Coverage there stayed at 99.5% of lines and 99.1% of branches at the top and 99.3% and 99.5% in the lane.
