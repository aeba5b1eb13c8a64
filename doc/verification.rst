Verification
============

The block is checked against a reference model and a self-checking top-level testbench, both written from the Interface chapter. The sign-off command runs the testbench on the RTL and later on the netlists, measures coverage and mutants, and holds the throughput figures that the testbench prints to their goals. The project's own scripts cover the targets that sign-off does not measure. In the release run of release 1.3 (clean sign-off run 19 at commit 3a46107, runs/signoff_r19.rst), the release for hand-off, the lane, revision A0 and revision A1 each gave SIGNOFF PASS: every testbench run passed on the RTL and on the netlists, the mutants check caught 28 of 30 and 19 of 20 in the lane and 29 of 30 and 19 of 20 in the top (A0 and A1), and coverage reached 99.3% of lines and 99.5% of branches in the lane and 99.5% and 99.1% in the top. The project's scripts passed on both revisions and failed on their bad inputs, and the GDS XOR of A0 against A1 below M1 is clean. Of the surviving mutants, four are proved equivalent or proved to change no port (section Formal proofs), and two stay argued, because PDR does not decide their invariants. Still open (section Not done yet): utilization over both levels at 54.6%, 0.1 points over release 1.2's 54.5% and 0.6 over the plan's 54% (inside the check's 3 points), thin margins of port skew at the top and of A1's setup, and flags and status bits that the lane bench only bounds in time.

Reference model
---------------

``model/cabac_model.py`` is a bin-level model of a lane, written in Python. It takes bin-channel words in order and gives the bitstream of an encoded substream, the return words of a decoded one, the context store words and the snapshot set, with no notion of cycles. It follows the coding of ITU-T H.266 (Versatile Video Coding), clause 9.3, and the command rules of the Interface chapter, including dropped words and their flags.

``model/test_model.py`` holds 57 tests, run by ``make model-test``:

- initialization against known values, with QP below 0 and above 63, and the three initType fields of a table word,
- LPS range and two-rate update against known values,
- the encoder flush, the decoder's zeros past the end, the terminating bin at the smallest ranges, and the final 1 bit,
- encode and decode round trips for every initType and several QPs, and agreement with exact interval arithmetic,
- outstanding runs longer than 64 bits, and the saturation of the count,
- context words reused one, two and three bins apart,
- the layouts of the bin-channel word, the return word, the stream words and the context store, and the wrap of the sequence number,
- dropped words, which leave the lane as it was,
- the snapshot set carried from one lane to the next,
- the generated vectors, which must equal what the generator writes now and stay within their size limit.

``model/gen_cases.py`` writes the vectors in ``tests/cases/``: six encode cases (``enc_*``) and six decode cases (``dec_*``) with their bin-channel words, expected streams and expected returns, the table (``table.hex``) and the list of cases (``cases.txt``). Every generated file carries a line that names the generator.

Testbench
---------

The testbench is ``livenza_cabac_tb`` in ``tb/livenza_cabac_tb.sv``. It holds the clocks, the drivers and monitors of every port, a model of the stream DMA, a pipelined AHB-Lite master, the reset and X checks, and the twelve runs. ``tb/cabac_ref_pkg.sv`` holds a SystemVerilog reference of the coding engine and the lanes, written from clause 9.3 and the Interface chapter, and the stimulus class. ``tb/handshake_check.sv`` asserts on every valid and ready port that valid is held until the transfer and the data stays stable. The build takes about 80 s and the twelve runs about 10 s of simulation. Each run is selected by a plusarg and ends with ``BENCH PASS`` or with the first failure.

.. list-table::
   :header-rows: 1
   :widths: 16 62 10 12

   * - run
     - stimulus and checks
     - review
     - result
   * - ``+test=encode``
     - The six ``enc_*`` vectors on every lane, 24 random tile substreams, random and long holds of ``m_axis_tready``, gaps in ``bin_valid``. The ``m_axis`` words, ``tkeep``, ``tlast`` and ``tid`` are compared with the references.
     - O2
     - passes
   * - ``+test=decode``
     - The six ``dec_*`` vectors on every lane, 20 random substreams, random gaps in ``ret_ready`` and ``s_axis_tvalid``, DMA bursts only while the room bit is set. Every return word is compared. In a phase with buffered input every return is timed and must be valid no later than after edge n+6.
     - O2, O5, B5, R3
     - passes
   * - ``+test=wpp``
     - Pictures of 6, 3, 5, 3 and 7 rows encoding and 6, 3, 5, 3 and 6 rows decoding, new slices, one wrong tag in each direction, and the sequences (a) and (b) of R1 in both directions.
     - O1, R1
     - passes
   * - ``+test=hazards``
     - Contexts 10, 200 and 11 in a row, contexts 2k and 2k+1 one to three bins apart, in both banks, encoding and decoding.
     - O2, O6, R3
     - passes
   * - ``+test=init``
     - STARTs with equal initType and QP 50, 100 and 255 cycles after lane 0, all 512 contexts checked over three rounds, initTypes 0 to 2 with QP -128, -10, 0, 16, 37, 63, 64 and 127, and table writes and reads against running passes.
     - O3, O4
     - passes
   * - ``+test=drain``
     - END with ``m_axis_tready`` low, then START in each direction, END with all of substream A buffered, END before A's ``tlast``, and two back-to-back 8-word bursts.
     - L1, R2, B5
     - passes
   * - ``+test=reset_core``
     - ``rst_core_n`` in traffic and during a half-sent DMA burst. A waiting table read ends with ERROR, and a table write during the reset ends with ERROR and leaves the word. Outputs are low until the third edge after the release, accesses are made in the first cycle after it, registers are cleared, ``CTRL`` and the table are kept, and the emptied slot is checked. A second core reset comes while lane 2 copies a set from its slot into its context store, 90 cycles after its START from the snapshot with ``LANE_STATUS2`` read as loading with a full slot; after it ``LANE_STATUS2`` must read idle with an empty slot, and lane 2 must restore the next set that lane 1 saves and code its substream.
     - L2, L3, R5
     - passes, and fails on a lane control whose ``copying`` register has lost its reset, where lane 2 never leaves loading (run copying_1)
   * - ``+test=reset_fabric``
     - ``ahb_hresetn`` in each of the 13 data-phase cycles of a ``TABLE_DATA`` write and during three writes waiting behind a pass, a ``CTRL`` write and read in the first cycle after the release, the table word old or new and never mixed, running substreams compared bit-exact.
     - L2, L3, R4
     - passes
   * - ``+test=registers``
     - The register map, ERROR on byte and halfword transfers, ``TABLE_INDEX``, every ``ERROR`` flag except the saturation flag, write-one-to-clear, slot and status fields, ``STALL_COUNT`` against the testbench's own count, lane enables.
     - B4
     - passes
   * - ``+test=workload``
     - Sustained encoding, described below. Prints the encode rate.
     - B2
     - passes
   * - ``+test=decode_rate``
     - Sustained decoding, described below. Prints the decode rate.
     - O5, B5
     - passes
   * - ``+test=room_after_last``
     - Every lane decodes at its room threshold (a DBYP pair taken every cycle, so one buffer read every 32 cycles, and two-word bursts) with its next substream queued at the DMA. The tlast word is held back 0 to 33 edges inside its last burst, for inputs of 260, 262 and 264 words, either with ``s_axis_tvalid`` low or with bursts of another lane in the gap, and in 34 substreams it arrives after an early END. In every run, ``s_axis_room[i]`` must not be clear after a tlast for lane i and set again earlier than 7 edges after that tlast and 3 edges after the transfer of the lane's next decoding START.
     - none
     - passes

The results are those of the bench check in the sign-off of release 1.4 (clean run 21, runs/signoff_r21.rst), in which all twelve runs pass on the RTL of A0 and of A1. ``+test=room_after_last`` is the check of the stream input's room bit after a tlast: on the input stage of release 1.3, which let ``s_axis_room`` rise while a tlast word waited in the skid, it fails at holds of 26 and 27 edges (four lanes, lanes 0, 1 and 3, and with another lane's words in the gap) and of 26 to 28 edges (three lanes, ``make bench-lanes3 LANES3_TEST=room_after_last``). In revision A1 the run ``+test=registers`` also runs the A1 checks after a core reset, because the bench takes at most twelve runs. Their random decoding substreams never begin with a first offset of 510 or 511, which no conforming substream has (see Not done yet). The run passes on the A1 RTL for seeds 1 to 12 and fails on the A0 RTL with 32 A1 checks missed. Before the first bench check that passed every run (clean run 4, at commit 1d8094e), three checks failed and led to corrections of the Interface chapter, not of the design, because its sentences had said more than the function needs:

- A lane may take the second word after a START once the arbiter has taken the last word of its previous encoded substream, with up to three words still in the output stage. The first text required them to have left ``m_axis``. The words still come out in order with their own ``tlast`` and ``tkeep``, which ``+test=encode`` and ``+test=drain`` check.
- ``bin<i>_ready`` falls in the cycle after a START, SAVE, END or a word with an unknown opcode. The first text also named dropped BIN, TERM, DCTX and DBYP words, which need no time to be carried out.
- A ``TABLE_DATA`` access refused during a core reset may take one or two wait cycles before its ERROR response. The first text gave one for every ERROR response.

Each of these checks was seen to fail on the design under the first text before it was corrected.

Lane testbench
~~~~~~~~~~~~~~

``cabac_lane_tb`` in ``tb/cabac_lane_tb.sv`` drives the lane alone from the Lane partition chapter and is the bench of the lane's sign-off configuration. It plays the top's parts: the initialization engine, the ring neighbours (or a loopback through two register stages), the stream DMA, which sends bursts only while ``stream_room`` is set, the arbiter's ``out_ready`` (random, held, or one pulse every 24 cycles), ``error_clear``, ``lane_enable`` and the reset. Every output is checked in every cycle in which the documents define it, ``sbuf_full``, ``sbuf_level``, ``stall_full``, ``status`` and the ring ports among them, but some error flags and two status bits are only bounded in time (section Not done yet). ``scan_out`` alone is left unchecked, because it is the end of a scan chain in the netlist. The reference lane and the stimulus are a class in ``tb/cabac_lane_stimulus_pkg.sv``, built on the coder of ``tb/cabac_ref_pkg.sv``. Its ten runs take about 1 s of simulation. The top-level testbench stays an extra bench of the lane configuration.

The lane bench holds the bin channel to the request count of the Lane partition chapter, section Request pacing. It counts as the lane does, by opcode, so a dropped request ends a run of DCTX and a word that is not a request is passed over. After every transfer that leaves the count at 2 or more, ``bin_ready`` must be low, and while encoding it may fall at no other time. With words offered back to back and the returns timed, the request after one taken at a count of 2 must come exactly two edges later, and every other request at the next edge. The status level must equal ``sbuf_level`` one edge earlier. A dropped request with ``bin_ready`` still high behind it must set the bad-command flag at the next edge, a dropped word that is not a request must set it one edge before ``bin_ready`` rises again, and a stray stream word must set its flag at the edge after its transfer. No flag may be set at the edge of its cause. ``+test=dropped`` sends dropped DCTX pairs and triples between BIN words while encoding, and dropped requests and other words inside runs of DCTX on one context word while decoding. Each of these checks failed on a copy of the lane with one small change (the status level without its register, a flag one edge late or one edge early, a pacing threshold moved, the opcode comparison passing over BIN) and passed on the lane itself (run lanebench_h2, ten runs); the mutants check still catches 27 of 30 and 19 of 20 in control logic (run lanebench_hm).

With this bench the lane's mutants check caught 27 of 30 over all modules and 19 of 20 in control logic (run lanebench_4, at the testbench of commit 039e7bd), and coverage reached 99.3% of lines and 99.5% of branches. The bench alone gives the same mutant figures, and 99.3% of branches. It fails on a copy of the lane with ``sbuf_full`` tied to 0 (``+test=full``) and on one whose ``out_valid`` has no reset (``+test=reset``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - surviving mutant
     - status
   * - ``record_valid`` stuck at 1 in the bit resolver's ``record_done``
     - Proved equivalent by ``make proofs`` (section Formal proofs). The mutants check now marks it equivalent by its own proof (run proofs_mutants_lane).
   * - the lane control's drop term (``idle_like || encoding``) stuck at 1
     - Proved to change no port by ``make proofs``, which shows that no head word waits while the lane loads or saves, so the mutated term never acts.
   * - ``in_store`` stuck at 1 in the stream buffer's staging push
     - Argued, not proved: the staging register holds at most one word while decoding. PDR does not decide the invariant in 600 s (``make proofs-open``).
   * - bit 0 of bank B's write mask stuck at 1
     - Argued, not proved: every half-word write carries the current value of the other half. PDR does not decide the invariant in 600 s (``make proofs-open``).

Two lines stay uncovered: the ``default`` state of ``lane_control.v``, which ``make proofs`` shows unreachable, and a pipeline hold in ``lane_context_stage.v`` in the cycle after the last whole-word write, which no test reaches and which is not shown unreachable.

Throughput runs
~~~~~~~~~~~~~~~

``+test=workload`` codes one picture of 12 WPP rows on four lanes, 15 CTUs a row, 300 BIN words and one TERM a CTU, 8,570 bins a row on average. Rows 0 and 6 start slices from the table and the others from the snapshot, and SAVE follows CTU 0 of rows 0 to 4 and 6 to 10. Of the BIN words, 32,342 carry a context-coded bin only, 16,238 a context-coded bin and 1 to 4 bypass bins, and 5,420 bypass bins only. Each lane is measured from the second word after its first START to its last END, so every SAVE, the restores of later rows and the initialization of row 6 are inside the window.

``+test=decode_rate`` decodes two substreams a lane, each of 8 CTUs of 400 requests, with ``ret_ready`` high and requests sent without waiting on returns. The requests are 15,284 DCTX (1,919 of them on the word of the DCTX just before), 9,045 DBYP pairs, 1,271 single DBYP and 64 TERM. The window is the same as in the workload, so the second substream's initialization is inside it.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - figure
     - goal
     - measured
     - counted
   * - encode bins per lane-cycle
     - 1.4
     - 1.734
     - 102,835 bins in 59,293 lane cycles
   * - encode Gbins/s at four lanes
     - 5.0
     - 6.244
     - 1.734 x 4 x 0.9 GHz
   * - decode bins per lane-cycle
     - 1.1
     - 1.21
     - 34,703 bins in 28,687 lane cycles

The same bench check made these figures, and the goals check of that run passed them, together with the die area of 32,482 um2 against its bounds of 32,000 and 33,600 um2. The top's power in that run (123.4 mW with the four lanes) is computed from the activity of ``+test=workload``.

Continuous integration
----------------------

``make ci`` runs on every landing, in about 13 minutes on 15 cores:

- the model's tests,
- the four-state reset simulation of the top and the lane, and its failing cases,
- the sign-off checks ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage``,
- the lane flow through global placement, with ``scripts/check_placement.tcl`` holding the floorplan database to its macros, supply pins and grid, and the placed database to its constraints,
- the early sign-off of the lane on its global placement, and of the top on its synthesized netlist with lane views written from that placement,
- the floorplan check on the lane's global placement,
- the failing cases of both checks: lane settings with M7 as the top signal layer, constraints with a misspelt port, and constraints without output delays.

The sign-off checks run beside the flow. At commit 7fdf9bb the mutants check caught 29 of 30 mutants over all modules and 16 of 20 in control logic (bars 26 and 14), and coverage reached 99.5% of lines (1,164 of 1,170) and 98.9% of branches (636 of 643), with no exclusion. Four of the five survivors then got checks of their own, and the check caught 30 of 30 and 19 of 20 with the testbench of commit 1662e96:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - mutant
     - what it changes at the ports
     - check
   * - ``reset_age`` of the bin channel, one bit inverted in its increment
     - ``bin<i>_ready`` rises at the fourth edge after a core reset instead of the sixth.
     - every run: ``bin<i>_ready`` low at edges 1 to 5 after the release and high at the sixth, ``s_axis_tready`` high at the third (Interface, Resets)
   * - ``second_plain`` stuck at 0 in the bin channel's closing term
     - A SAVE that enters behind a held request raises ``bin<i>_ready`` for a cycle before the SAVE is carried out, and a word offered then is taken behind it.
     - ``+test=wpp``: a decoding picture whose SAVEs land behind requests held by a full return queue, and in every run ``bin<i>_ready`` must stay low for 200 cycles after a SAVE and 256 after a restoring START (Interface, Bin channel and Snapshot hand-off)
   * - ``schedule_three`` inverted in the bin channel
     - ``bin<i>_ready`` falls for a cycle after each gap in ``bin<i>_valid`` while encoding, which lowers the rate only.
     - ``+test=hazards``: every lane encodes with 30% gaps in ``bin<i>_valid``, and ``bin<i>_ready`` must stay high between a BIN or TERM and the next command (Interface, Bin channel)
   * - the enable of the initialization engine's read-data clock gate, inverted
     - The register that holds a ``TABLE_DATA`` read misses the read and follows the SRAM output in every other cycle, so a pass that starts during the read overwrites the word before the fabric side takes it.
     - ``+test=init``: 12 table reads with a table START released 2 to 24 core cycles into each, each read returning its own word, and at least four reads overlapping a pass (Interface, Registers and Meeting requests)
   * - a reset value of the bin channel's ``schedule`` (2 for 0)
     - Nothing. The schedule counts down to 0 in the first two edges after the release, before ``ports_enable`` lets any word in, and it is read only while the channel is open. ``make proofs`` proves by k-induction of the bin channel alone, with free inputs, that no port differs, and finds a difference for a reset value of 7 (section Formal proofs).
     - none; the sign-off command lists it as a survivor
   * - the test enable of a memory port's clock gate stuck at 1 (bank B's read gate in lane 3, from commit a07a6b3)
     - Nothing. The gate then passes every clock edge to the memory's read clock, and the memory ignores an edge at which its read enable is low, so only the power changes. ``make proofs`` proves that the wrapper's read data does not change (section Formal proofs), and finds a difference when the memory also reads at those edges.
     - none; the sign-off command lists it as a survivor (top, mutants check on commit a07a6b3: 29 of 30 and 19 of 20)

The flow part of CI first passed at RTL commit 375852d (run ci_r1, runs/ci_r1.rst), and the whole of ``make ci`` passed on a clean clone at commit 38d9929 and again at commit 78a47dc, in 14 minutes, at commit 5baaf5e in 31 minutes on a machine busy with a sign-off run, and at commit 5fa4955 in 789 s. The early sign-off judges constraints and taps only. The full rebuild to GDS and the complete sign-off of both levels run outside CI.

Formal proofs
-------------

The mutants that the benches do not catch, and the unreachable state of the lane control, are settled by proofs. Each proof is a script in ``proofs/`` with targets in ``scripts/proofs.mk``. ``make proofs`` runs the five proofs that are decided and fails unless each is proved. ``make proofs-open`` runs the two invariants that PDR does not decide, with 600 s each, prints UNDECIDED for each one left open and then fails. Every proof has a twin on a bad input, a changed copy of the RTL that must give a difference or a counterexample, and both targets also fail when a twin does not. A mutant or a twin's change is made by sed on a copy of one RTL file under ``build/proofs/rtl``, and the make target stops when the change matches nothing. The places and changes of the lane's mutants are those of the mutants list of a lane mutants run on this RTL (run proofs_mutants_lane, three jobs).

The lane runs read the RTL through the file list of the lane's sign-off configuration and run SymbiYosys with ``multiclock on``. The outputs of the four memories are free in every cycle. The clock gate is modelled as a latch and an AND gate, so the registers on ``clk_active`` hold while the lane is idle. Each property holds from the first reset on, with every input free. The lane model has 1,935 latches after the AIGER mapping (1,934 for the state property). For the bank proof each context bank keeps one word, at an address chosen freely at the start, and returns a free value for every other read and for a read of the word being written (2,479 latches).

.. list-table::
   :header-rows: 1
   :widths: 22 48 18 12

   * - target
     - property and method
     - result
     - time
   * - ``proof-resolver_record_valid``
     - ``lane_bit_resolver`` against its copy with ``record_valid`` stuck at 1 in ``record_done``, by Yosys equiv_make, equiv_simple and equiv_induct. ``record_done`` itself is not paired, because it differs while ``record_valid`` is 0 and nothing then reads it.
     - proved, 442 of 442 points
     - 0 s
   * - ``twin-resolver_record_valid``
     - The same on a copy with ``record_valid`` stuck at 1 in ``hold_run``, then a Yosys sat run of the two copies from a start of zeros.
     - 1 point unproven, ports differ within 10 cycles
     - 2 s
   * - ``proof-lane_drop``
     - No head word waits while the lane loads or saves, and the drop term with ``idle_like || encoding`` at 1 equals the lane's own. PDR on the whole lane.
     - proved
     - 30 s
   * - ``twin-lane_drop``
     - The same on a lane whose bin channel ignores ``channel_blocked``.
     - counterexample at step 21
     - 56 s
   * - ``proof-lane_default_state``
     - ``state`` of the lane control never holds code 6 or 7, so its ``default`` branch is unreachable. PDR on the whole lane.
     - proved
     - 29 s
   * - ``twin-lane_default_state``
     - The same on a lane control whose END leads to code 6.
     - counterexample at step 27
     - 76 s
   * - ``proof-bin_channel_schedule``
     - ``lane_bin_channel`` against its copy with ``schedule`` reset to 2, from one arbitrary start state shared by both copies, with free inputs and reset. k-induction to depth 10 (SymbiYosys, Yices).
     - proved
     - 7 s
   * - ``twin-bin_channel_schedule``
     - The same with a reset value of 7, on the ports alone.
     - ``bin_ready`` differs at step 6
     - 3 s
   * - ``proof-stream_staging``
     - The staging register holds at most one word while decoding. PDR on the whole lane.
     - undecided
     - 602 s
   * - ``twin-stream_staging``
     - The same on a stream buffer whose ``in_ready`` ignores the staged words.
     - counterexample at step 23
     - 90 s
   * - ``proof-bank_mask``
     - Every write of one half of a context word carries the stored value of the other half, in both banks. PDR on the whole lane.
     - undecided
     - 602 s
   * - ``twin-bank_mask``
     - The same on a lane whose write register inverts bit 0 of the word that a bin writes back. BMC to depth 80, because PDR finds no counterexample in 600 s.
     - counterexample at step 33
     - 114 s
   * - ``proof-memory_gate``
     - ``regfile_128x64`` against its copy whose read clock gate has its test enable stuck at 1, with the ports driven from registers on ``clk`` and every input free. Each copy's memory keeps one word, at an address shared by both copies, and returns a free value for every other read and for a read of the word being written. After a read of that word, without a write to it in the same cycle, both copies give the same read data until the next read. The proof also asserts that the stored words and the write gates' latches of the two copies are equal. k-induction to depth 6 (SymbiYosys, Yices).
     - proved
     - 1 s
   * - ``twin-memory_gate``
     - The same on a copy whose memory also reads at the edges at which its read enable is low. BMC to depth 30.
     - read data differs at step 9
     - 1 s

The figures are those of one run of ``make -j2 proofs`` and one of ``make -j2 proofs-open`` on the RTL of commit b5b8202. The memory gate's proof and twin were run by their own targets on the RTL of commit a07a6b3; the gates, and with them this proof, came with that commit, the candidate for release 1.3. A clock cycle takes at least two steps of the lane models. In an earlier run of ``make -j2 proofs``, SymbiYosys stopped with an error while it replayed the counterexample of ``twin-lane_default_state`` after PDR had found it, and the target failed. The same twin passed when it was run again.

The k-induction of the bin channel did not reproduce as first stated. In a run of the same proof with only the ports as properties, induction failed at depth 20 (UNKNOWN after 115 s), because the two copies can hold different words in their entries, unseen at the ports, for any number of cycles. The proof therefore also asserts that every register of the two copies but ``schedule`` is equal, and that their ``schedule`` values differ only in the two edges after a reset, as 2 and then 1 against 0. The twin runs without these assertions, so that its counterexample is a difference at the ports.

The two open invariants leave the ``in_store`` and write-mask mutants argued and not proved, and both stay survivors of the mutants check. The earlier figures (1,880 latches in the drop-term run, and no decision in 1,935 s and 1,406 s for these two) came from scripts that were not kept, and are replaced by those above.

Neither level's constraints hold a multicycle path or a false path within one clock. Their false paths cover hold alone, between the two asynchronous clocks and from the asynchronous ``rst_core_n``, so no timing exception needs a proof or a testbench assertion.

Sign-off checks
---------------

``make signoff`` runs the sign-off command on both levels with every check and ``--record``, after the flow, and then the project's own scripts. The release run of release 1.4, clean sign-off run 21 (runs/signoff_r21.rst), a clean clone of commit 8cee5df beside the locked limits, gave SIGNOFF PASS for the lane and for revisions A0 and A1 of the top. The lane passed 27 checks, among them the lock check, its testbench, gate-level simulation, coverage (lines 99.3%, branches 99.5%), mutants (28 of 30 and 19 of 20; the survivors are listed under Lane testbench), equivalence, crossings, slack in both modes at SS, TT and FF (setup +18.5 ps at SS, hold +7.9 ps at FF), port skew (35.4 ps), clock slew, electrical rules, IR drop, DRC and LVS. The top's A0 passed 29 checks, among them the lock check, slack in both modes at every corner (setup +54.1 ps at SS, hold +7.1 ps at FF), port skew (46.2 ps at FF against 55.6 ps), electrical rules, routing, DRC, LVS, equivalence, crossings, the bench's twelve runs, gate-level simulation, mutants (29 of 30 and 19 of 20), coverage (lines 99.5%, branches 99.1%), the goals, power, IR drop and the levels check on the lane's verdict. At the top, frozen, antenna, rebuilt, faults and record did not apply. Revision A1 passed 30 checks, with the frozen check (no cell added, removed, resized or moved), the bench's twelve runs with the A1 checks in ``+test=registers``, setup +53.2 ps, hold +8.0 ps and port skew 46.0 ps at FF, after the ECO with the guard of the lanes' clock nets (eco/README.rst). The routing ECO stage of the top's flow clears any spacing fault that detailed routing leaves, as it did an M3 spacing fault in clean run 2.

The two checks of the lane's mutants that these survivors led to (a run of 65,534 outstanding bits on lane 2, and ``STALL_COUNT0`` after a long drained run) are in ``+test=registers``.

The project's own scripts
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 58 18

   * - script
     - checks
     - state
   * - floorplan and target check, ``scripts/check_floorplan.tcl``
     - The placed or routed design and the flow's settings: routing layers of the settings and of every routed wire, outline, macro orientation and edges, ring order, rows beside memories, pin sides, the keep-out with its placement and routing blockages and no cell or wire below M6 in it, utilization and SLVT share over both levels, spare area, distance to a group, spare flops on clock nets shared with working flops, scan chains by clock.
     - runs in CI on the lane's global placement, and fails there on lane settings whose signal layers reach M7 (ci_r1). ``make check-targets`` runs it on both routed levels, and ``make check-targets-fails`` on a copy of the top with a cell and an M4 wire in the keep-out and a spare flop on a clock net of its own, which it fails on all three. Until commit 40354d9 it read no routed wire, because the Tcl interface of the database has no list of a wire's shapes. On the routed levels (lane run r5, top run r10) it passed every item but one: 19 of the top's spare flops were clocked by leaf nets of their own. In clean run 4 the lane passes every item, and the top every item but utilization over both levels, 57.2% against 54% with 3 points allowed.
   * - placement check, ``scripts/check_placement.tcl``
     - Constraints that match nothing, ``check_setup``, macros placed, fixed, on the grid and not overlapping, supplies connected and each grid in one piece.
     - runs in CI on the lane, and fails there on a misspelt port and on missing output delays (ci_r1)
   * - IR share, ``scripts/ir_share.py``
     - Each level's static drop from its sign-off report against its share in the limits (lane 1.0%, top 1.5%), and the sum against the specification's 2.5%.
     - fails on reports of 0.9% and 1.7%, and on a missing report. On the sign-off runs of lane run r5 and top run r10 it failed (the top 2.52%, both levels 3.26%). In clean run 4 it passes with 0.74% in the lane and 1.14% in the top, 1.87% over both levels.
   * - scan shift simulation, ``scripts/scan_shift.tcl`` and ``scripts/scan_shift.v``
     - A pseudo-random pattern shifted through every chain of the netlist in ``shift``, against the chain traced in the netlist.
     - fails on a netlist with two chain links swapped and on one with an open scan enable (runs/checks.rst). In clean run 4 it passes on the 4 chains of the routed lane and on all 18 chains of the routed top with the routed lane netlist. Not in CI
   * - four-state reset simulation, ``scripts/reset_x.v``
     - A short Icarus simulation of the top and of the lane from unknown state in which no control output is unknown after each reset, with first accesses after the release. At the top, lane 3 then saves its set into lane 0's slot and lane 0 restores it, after which both lanes must read encoding in ``LANE_STATUS``: a register of the restore path that has no reset is unknown there and holds lane 0 in loading.
     - passes, and fails on a return queue whose ``ret_valid`` has lost its reset (runs/checks.rst) and, at the top, on a lane control whose ``copying`` register has lost its reset (run copying_1). Runs in CI
   * - flat timing, ``scripts/flat_timing.tcl``
     - Both levels' final netlists linked as one, with each level's sign-off parasitics (the lane's once per instance), the top's constraints of one mode, one corner a session, at SS and FF in both modes. Setup and hold, paths across the lane boundary, hold inside the lanes, annotation, unconstrained endpoints, each lane's mean register clock arrival within 15 ps of the top's, each lane input's earliest arrival at its first load against its hold budget, and the hold slack of the top's capture behind each lane output (``budgets.rpt``, specification, section Lane hold budgets).
     - fails on constraints with an 800 ps period, on a missing lane SPEF and on lane constraints that ask a ring budget of 200 ps. On top run r10 with lane run r5 it failed the lane clock balance (lanes 0 and 3 at 19.9 and 25.8 ps from the top's mean at SS). On top run r12 with lane run r6 it first failed setup by 0.8 ps in the functional mode on ``scan_en``, which it timed as a live input while sign-off holds it at 0 in that mode. The script now holds ``scan_en`` at 0 in that mode too. In clean run 4 every session passes: setup +41.5 ps at SS, hold +26.0 ps at SS and +3.2 ps at FF, hold inside the lanes +35.5 and +15.0 ps, and the lanes' clock offsets from the top's mean at most +13.6 ps at SS (lane 2) and -11.4 ps at FF (lane 1).
   * - GDS XOR, ``scripts/gds_xor.py``
     - Two GDS files flattened and compared on every layer below M1, by the layer names of the platform's layer properties, with each layer's shape counts in the report and a layer absent from both listed as absent.
     - passes on the top's GDS against itself and against rewritten copies, and fails on a copy with one inverter moved by one site (``make gds-xor-fails``) and on unreadable inputs. On A1 (runs a1_r3 and a1_r5 in eco/README.rst, and the release run) it passes: 17 layers compared, none differs.
   * - reset timing, ``scripts/reset_time.v`` and ``scripts/reset_time_case.v``
     - 168 Icarus simulations of the top's RTL, idle, with the two resets released in both orders and at several offsets and clock phases, against a bound of eight core and six fabric cycles for ``STATUS`` bit 0 (run reset_time_1, runs/reset_time_1.rst).
     - passes (9.9 to 22.4 ns), and fails on synchronizers of three stages (``make reset-time-fails``). ``make reset-time-short`` fails on a core reset of 1.5 ns, a listed miss. Not in CI
   * - growth table, ``flow/scripts/growth_table.tcl``
     - Each level's cell count and area by class at placement, after the tree, after global routing and routed, where hold chains end, and the scan links by clock leaf. A report, not a pass or fail on the design.
     - fails on a folder without databases and on a cell that no class knows (``make growth-table-fails``). Not in CI
   * - hold gap, ``scripts/hold_gap.tcl``
     - Each lane timed alone and inside the flat top at SS and FF in both modes, every endpoint matched, and the gap by path class (specification, section Hold margins).
     - fails on a missing lane SPEF, a session that did not load and an endpoint left out (``make hold-gap-fails``). Not in CI
   * - formal proofs, ``scripts/proofs.mk`` and ``proofs/``
     - The lane's surviving mutants, the unreachable state of the lane control and the bin channel's ``schedule`` mutant, by Yosys equivalence, PDR and k-induction (section Formal proofs).
     - ``make proofs`` passes, and fails on each of its four twins. ``make proofs-open`` fails with two invariants undecided in 600 s each. Not in CI
   * - A1 cone proofs, ``eco/a1_spare_cones.tcl``
     - Each A1 change mapped onto spare cell types, proved equal to its reference function by Yosys, with its cells counted against the 30-gate limit.
     - passes (29 and 14 gates; the ECO adds one inverter to the first), and stops on a cone with one input moved

A script of the project is first seen to fail on a bad input before its result is used. A script that cannot run, or a report section that it cannot read, is a failure.

Not done yet
------------

- The Interface chapter does not say what a decoding lane returns for a substream whose first 9 bits are 510 or 511, and the lane and the reference model return different bins there (runs/top_r18.rst). The testbench's own substreams never start so; neither the lane nor the model was changed.
- Utilization over both levels: 54.7% (54.669%, the check's figure read to three places on the same layout in top run r18) in release 1.4 (clean run 21), against 54.59% in release 1.3, 54.5% in release 1.2, which release 1.3 was not to exceed, and the plan's 54%; within the check's 3 points, but over both earlier releases.
- A core reset of 1.5 ns can end before the fabric side sees it (``make reset-time-short``, a listed miss). The integration notes ask for four ``clk_fabric`` cycles.
- Proofs of the two lane mutants still argued equivalent (``in_store`` in the staging push, bank B's mask bit 0). PDR decides neither invariant in 600 s, and ``make proofs-open`` fails with UNDECIDED for both.
- The lane bench times the bad-command flag exactly only for a dropped word that finds ``bin_ready`` high behind it. Behind a held or paced request the flag is only bounded, by the edge after ``bin_ready`` is next high. The saturation flag is bounded at 40 edges, because the bin that causes it cannot be seen at the ports, and the tag flag is not timed.
- The lane bench checks status bits 3 and 13 against ``ring_in_busy`` and ``stream_room`` one edge earlier, which catches a late bit but not one that shows a cycle early.
- Port skew at FF in release 1.4: 46.2 ps in A0 and 46.0 ps in A1 against 55.6 ps, at the ring wrap registers, which the clock step's placement estimate reads about 60 ps earlier than sign-off (runs/top_r18.rst); the worst data slew at SS 289.3 ps in A0 and 291.1 ps in A1 against 320 ps; the top's hold at FF +7.1 ps in A0 and +8.0 ps in A1.
- The check of ``s_axis_room`` after a tlast is a lower bound in time. A bit that stays clear too long shows only as a hang or the watchdog, the bit being clear at the first edge after the tlast's transfer is not checked at that edge, and after an early END, where the next START is already waiting, only the bound of 7 edges after the tlast applies. The early-END part of ``+test=room_after_last`` did not fail on release 1.3's input stage, and the run sweeps the hold before the tlast word but not other burst lengths or gaps in ``s_axis_tready``.
- The lane's own bench has no core reset during a restore from the slot, and its ten runs pass on a lane control whose ``copying`` register has lost its reset. The top-level bench (``+test=reset_core``), which the lane configuration's mutants and coverage checks run as well, and the top's four-state reset harness fail on it (run copying_1).
- On a three-lane build (``make bench-lanes3``) only ``+test=workload`` and ``+test=room_after_last`` run, since the other runs are written for four lanes. The build keeps the testbench's arrays of queues at four entries, because Verilator 5.046 keeps one entry in a queue of a three-entry array indexed inside a class method or task.
- The guard of the lanes' clock nets in the A1 ECO is read on the release runs alone, through A1's lane clock offsets in flat timing. Its stop when no net clocks a lane is repeated by ``make eco-guard-fails`` on the lane's own routed database.

The model has no notion of cycles, so latency, stalls, hazards and resets are checked by the testbench's assertions alone.
