Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
failing case that they worked through by reading and arithmetic. The plan
was then fixed. The last column names the testbench run or flow run that
covers the fix, and the status column says whether that run has been made on
the current design and what it showed. "Passed on the RTL" refers to the
bench runs of the sign-off's bench check on commit 2772611 or later, all
nine of which pass.

Operation
---------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - Without priors the error detector gave zero, so at 100 ppm of frequency error the phase drifts 0.92 UI over 9,216 bits and the second half of pass 1 is unusable.
     - serious
     - In a pass without priors the target values come from the search of R1, in place of the seven-level slicer first built.
     - bench run ``workload`` (0.1% frequency offset, pass 1 bit-exact, model bit errors printed)
     - passed on the RTL; at ``EQ_TAPS`` 4 the model gives 1,312 pass-1 bit errors (1,308 before the fix of S1 and S2) of 9,216 at working noise with the search (878 at 7 taps), against 2,634 with the slicer at 7 taps
   * - O2
     - A centred 10-tap equalizer gives a loop of 13 or 14 cycles against the bound of 12, because the pre-cursor taps were left out of the count.
     - serious
     - The cursor is tap 2 for every ``EQ_TAPS``, so the loop is 11 cycles, and 12 with the search of R1 (specification, Loop latency).
     - bit-exact match of every bench run with the model, whose loop latency is 12 steps
     - passed on the RTL, every run bit-exact
   * - O3
     - The register file has ``wmask_in``, ``rclk`` and ``wclk``, which a model without them fails in the pin comparison.
     - minor
     - The wrapper ties the mask to write all bits and both clocks are on ``clk``.
     - sign-off check ``macros``
     - passed, sign-off check ``macros`` 15 of 15 on the routed database (release run of 2026-12-25-release)
   * - O4
     - The cycle figures would not reach the sign-off.
     - rejected
     - None, because every ``FIGURE`` line of the workload run is recorded as ``bench_NAME``.
     - sign-off check ``goals``
     - confirmed, the bench figures reach the sign-off as bench_load_cycles and bench_pass_cycles
   * - O5
     - Modulo state metrics against saturating arithmetic: the compare is exact only while the compared sums differ by less than 128.
     - minor
     - Branch metrics are clamped to 0 to 31, the wrap is the one stated exception, and the LLR unit works relative to state 0.
     - model assertion on every step of every case, bench run ``fullscale``
     - passed, largest compared difference 114 over all cases, fullscale run passes
   * - O6
     - The platform's fakeram models OR each write into the old contents, so a second codeword reads the OR of both.
     - minor
     - The project's own overwriting models are used in every simulation of its own.
     - bench run ``workload`` loading case ``second`` after the first codeword
     - passed on the RTL

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - A PASS accepted just before ``rst_n`` ran after the reset or ran twice, and after ``presetn`` alone a PASS was accepted during a pass.
     - serious
     - Each reset is synchronized into both domains, both halves of the crossing are cleared while either is asserted, commands are rejected while the core is busy or in reset, and ``rst_n`` lasts at least 3 ``pclk`` cycles.
     - bench run ``resets`` (a command in each cycle of its crossing, an access in the first cycle after each reset)
     - passed on the RTL
   * - L2
     - With no APB traffic during ``presetn`` the gated registers left reset unknown, and ``rst_n`` during an ``ext_ready`` stall left the pass state behind.
     - serious
     - Every clock gate opens while its own domain's reset is asserted.
     - four-state Icarus simulation, bench run ``resets`` (reset during a stall)
     - passed on the RTL (four-state check and reset run)
   * - L3
     - Holding ``rst_n`` for 4 cycles lost about 8 beats of a sector on the pass-through bus.
     - serious
     - The pass-through stages have no reset.
     - every bench run checks the bus beat for beat, ``resets`` through each reset
     - passed on the RTL
   * - L4
     - A codeword length that is not a multiple of three windows left its last prior row unwritten, and a load of 2,328 beats lost its last 8 beats.
     - serious
     - Each packer writes its partial last row at the programmed count.
     - bench run ``short`` (1, 2 and 143 windows, a load that is not a whole number of rows)
     - passed on the RTL
   * - L5
     - A row register that waited for ``advance`` loaded X after a stall.
     - minor
     - Every SRAM read is captured in the cycle after it is issued.
     - bench run ``stalls``, gate-level simulation
     - passed on the RTL; sign-off check ``gatesim`` 18 of 18 on the synthesized and final netlists (release run of 2026-12-25-release)
   * - L6
     - The one ASAP7 flop with asynchronous reset has no scan input.
     - minor
     - The synchronizers are chains of scan flops and ``test_mode`` holds the synchronized resets released.
     - scan shift simulation, sign-off check ``crossings``
     - passed, the scan shift simulation of the final netlist flushes all 8 chains and sign-off check ``crossings`` passes 8 of 8 (release run of 2026-12-25-release)
   * - L7
     - A ready flop accepted a beat at the reset edge.
     - minor
     - Each ready falls one cycle before the logic behind it enters reset.
     - bench run ``resets`` with valid held high through the reset
     - passed on the RTL

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - About 4,300 flops of window, reorder and metric storage need about 3,100 um2, 65% of the detector's planned 4,900 um2 before the tree, scan and repair.
     - serious
     - The west column is 12 um wide, both macro groups move west, and the detector region is about 7,000 um2.
     - floorplan check (placed density of each region), global route without overflow
     - passed, detector region 49.2% placed at EQ_TAPS 4, global route without overflow (run 2026-12-24-regfile)
   * - B2
     - Hold buffers were planned inside the macro halo, where rows are cut.
     - minor
     - Hold buffers sit in the channels, which count them.
     - hold at the fast corner after the clock tree
     - passed at sign-off: hold +31.8 ps at SS, +19.5 at TT and +7.2 at FF in both modes, with no ECO swap (release run of 2026-12-25-release). 223 of the 4,173 hold buffers stand at SRAM inputs (an estimate, typical-only models), and the margin at FF stays thin
   * - B3
     - The register file's write mask (as O3).
     - minor
     - As O3.
     - as O3
     - passed, as O3
   * - B4
     - The pass-through band takes about a quarter of the channels' M6 tracks.
     - minor
     - The SRAM wiring in the band's height stays on M2 to M5.
     - global-route congestion map of the band
     - passed. With 90% of M6 kept for the global router there is no overflow (run 2026-12-24-regfile), and the release run of 2026-12-25-release routed with no global-route overflow and no detailed-route violation with the band on M6 (picture in the README)
   * - B5
     - ``EQ_TAPS`` chosen to come nearest the cell estimate.
     - rejected
     - None. The requirements set the length from the trial synthesis within 4 to 10.
     - synthesized cell counts per ``EQ_TAPS`` in the run records
     - recorded, EQ_TAPS 4 (46,955 synthesized and 48,507 placed cells, run 2026-12-24-regfile)
   * - B6
     - No allowance between passes in the throughput figure.
     - minor
     - The pass count runs from the accepted PASS with priors written ahead, and about 1,100 cycles remain for handshakes and turnaround.
     - bench run ``workload`` (``codeword_cycles``)
     - passed, 21,499 cycles a codeword against 22,380 (bench ``workload``)

Second review
-------------

A second reading of the plan against the requirements found two more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At equalizer noise of sigma 0.86 on levels spaced by 2, the seven-level slicer of the first pass is wrong about a quarter of the time, always towards the received value, so the Mueller-Muller error keeps only a few percent of its noise-free gain and a residual frequency error of 50 ppm walks the phase by about half a bit over a codeword.
     - serious
     - Built. The first pass takes its target values from an eight-state search on the detector's trellis that decides one step late (specification, Timing error detector), and the loop is 12 cycles in both passes. The reset value of KI stays at 11.
     - model test of first-pass lock (seeds 200 to 207 at working noise, 0.1% offset, 50 ppm residual, at the design's ``EQ_TAPS``, KP 4 and KI 11, with the slicer as the failing reference), bench run ``workload`` at working noise
     - passed. Model test at 4 taps, on the model of the S1 and S2 fix: the search holds 8 of 8 seeds (worst phase error 0.16 UI) and the slicer 4 of 8. Over seeds 200 to 223 the search holds 24 of 24 (worst 0.18 UI) and the slicer 15 of 24 (12 of 24 before the fix). Every bench run is bit-exact with the model, and the workload's pass 1 has 1,312 model bit errors of 9,216 (runs 2026-12-24-search, 2026-12-24-taps and 2026-12-25-closure)
   * - R2
     - Nothing tied prior beats to a pass, so priors sent while the PASS command was crossing were either lost (the pass then waits forever for row 0) or counted for the next codeword.
     - serious
     - ``pri_ready`` rises only in the second cycle after the core accepts a PASS with priors, the written-row count is cleared at that acceptance, and exactly ``8N`` beats are taken.
     - every bench run fails a prior beat taken outside a pass with priors, unit bench of the prior buffer
     - passed on the RTL

Review of the first-pass search
-------------------------------

The first-pass search of R1, the 12-cycle loop at its bound and the 4-tap
equalizer came after the plan review and were read in the same way, against
the requirements, the specification, the interface and this table, by a
reviewer who had no part in them. Each case was then run on the design as it
stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - ``i_n = rhu(e_in, KI)`` is zero for every error from ``-2^(KI-1)`` to ``2^(KI-1) - 1`` and the dropped bits never accumulate, so at KI 11 the frequency hardly moves and the loop is first order in practice. At KI 15 the integral path is dead for every error.
     - serious
     - Fixed. ``f`` is the top of a 31-bit accumulator with 15 bits below its LSB, the error enters it shifted up by ``15 - KI``, and ``f`` is rounded half up into a register of its own (specification, Phase). The loop count is unchanged.
     - model tests of frequency pull-in (case ``clean``) and of convergence at working noise (seeds 200 to 207), bench run of case ``clean`` bit-exact
     - fixed. Case ``clean``: FREQ_LAST 65 against an offset of 65.5, and -6 with the previous rule. At working noise the mean ``f`` over the second half of the pass lies within 2 LSB of the offset at 8 of 8 seeds, and was up to 3.6 LSB short with the previous rule. Both model tests fail on the previous model.
   * - S2
     - ``z_0`` takes ``y_(-1)`` on tap 3 as zero although the sample is stored, so with a last tap of -16 bit 0's cost, ``d_0``, ``e_1`` and its branch metrics are wrong once a pass.
     - minor
     - Fixed. A pass starts at step -1, one sample before PHASE_INIT, with no bit and no error, which costs one cycle a pass (specification, Phase and Equalizer).
     - model test of ``z_0``, bench runs of case ``precursor`` (pointer 2, last tap -16) and of ``short1`` and ``partial`` (pointer 0, so step -1 reads samples -2 and -1 as zero)
     - fixed. ``y_(-1)`` moves ``z_0`` of case ``precursor`` by 19 LSB. The model test fails on the previous model. Pass cycles 9,475.
   * - F3
     - A CMD write whose ``apb_pwdata`` changes between the setup and access phases, which APB4 forbids, could issue code 0 after the check of a valid code. The core started nothing and STATUS.BUSY stayed set until ``rst_n``.
     - minor
     - Fixed with S1. The check, the response and the issued code all come from the setup phase (interface, Registers).
     - bench run ``cmd_phases``: 15 CMD writes whose data or strobes change between the phases, each checked for its response, its command and BUSY clearing, then a legal LOAD and pass
     - fixed. The run passes on the RTL. On the previous register file it fails: a valid code followed by 0 gets no interrupt and BUSY stays set, and every later command is rejected (run record 2026-12-25-closure)

The same reading found these to hold, and they were not run as cases of
their own: the 12-cycle latency stage by stage, the look-ahead adding no
cycle, the search metric wrap, the first bits and the end of codewords of 1
to 144 windows, window boundaries, a pass with priors after one without,
resets in mid-pass, register widths at the gain limits, stability of the
proportional path at the reset gains and at KP 0, the frequency range, the
cycle and throughput budgets, and the outline arithmetic. It did not judge
the timing of the search readout or the bit-error cost of 4 taps.

One premise of S1 did not hold in the model. In a clean channel at the reset
gains (KP 4, KI 11), a 0.1% offset from FREQ_INIT 0 does not settle 0.14 UI
off. The phase passes 0.3 UI within 800 bits and slips samples, with the
previous rule and with the new one, because the proportional path alone does
not hold that offset before the integral term catches up. Case ``clean``
therefore runs at KP 3 and KI 10, where the new rule held lock at 7 of 8
seeds over 144 windows and the previous one at none (run record
2026-12-25-closure).

Review of the damping ECO
-------------------------

Release 1.2 adds the EXT_DAMP register as a functional ECO on the release 1.1
database (specification, ECO of release 1.2). Before the patch was written,
one reviewer who had no part in it was given the requirements, the interface
change and the ECO plan, and worked cases through them by reading and
arithmetic. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The new flops and the new gate hang on existing clock nets, which are routed again, so every register on those leaves gets a new latency. A plan that repairs new nets only and times the new paths alone can leave hold or setup misses on release paths.
     - serious
     - Every net whose pins change is routed again, clock leaves included. The ECO extracts the whole block and reports setup and hold over every path at both corners, and repair may buffer any net that the edits changed. The clock tree of ``[frozen]`` excepts only the new flops and gate.
     - sign-off ``slack``, ``clocks`` and ``frozen`` of ``itd_eco1``
     - open until the release run
   * - E2
     - Cells of the old cones that no longer drive anything stay wired to the LLR and offset flops. They load the launch nets of the last LLR stage, which repair may not touch, and switch every cycle.
     - serious
     - No release cell is removed (a target of the change), but every release cell left without a load becomes a spare. Its inputs are taken off the live nets and tied low, so it loads nothing and never switches.
     - ECO report (release cells left as spares, tie cells), sign-off ``equiv`` and ``structure``
     - applied, 102 spares and 6 tie cells in the development run
   * - E3
     - Two plausible RTL faults pass the planned tests. An 8-bit offset wraps -132 to +124 only for DAMP 7 with a prior of -16, which a pass without priors never reaches. A write qualified by STATUS.BUSY alone passes a write-during-pass test, but not ``presetn`` alone in mid-pass, where only STATUS.CORE_BUSY is set.
     - serious
     - Cases ``damp0`` to ``damp7`` run a second pass with priors at each DAMP value, every prior from -16 to 15 and LLRs near the priors, and ``damp7`` depends on the ninth offset bit. The damping runs write EXT_DAMP with ``presetn`` alone in mid-pass, and after each reset.
     - bench runs ``damping`` (seeds 5 and 6), model tests of the damping
     - fixed. An 8-bit offset fails ``damp7`` only, and a BUSY-only qualifier fails the ``presetn`` case
   * - E4
     - "A write winning over the reset" would let EXT_DAMP leave reset holding written data, if an allowed write could meet the APB reset.
     - minor
     - None needed. EXT_DAMP is built as every configuration register is, and a write is kept only in the last ``pclk`` cycle of ``presetn`` (interface, Meeting requests), as for the others.
     - bench runs ``damping`` (first access after ``presetn``) and ``resets``
     - passed on the patched RTL
   * - E5
     - The new gate's enable is not among the planned edit roots, so the register would never load.
     - minor
     - The edit list is derived from both syntheses by function, not from a list of roots: every new register and gate is copied with its whole input cone.
     - the edit list (17 new registers and gates, each with its cone), sign-off ``equiv``
     - applied
   * - E6
     - The EXT_DAMP flops sit alone on their new gate's leaf, so no pair of neighbours on that leaf can take them into a chain.
     - minor
     - Flops behind a new gate follow each other in the chain beside the nearest flop of their clock, across one joint between leaves, whose hold the sign-off times in ``shift``.
     - scan shift simulation of the ECO netlist, sign-off ``slack`` in ``shift``
     - open until the release run

The reviewer also found these to hold: the identity ``rhu(6x, 3) = rhu(3x, 2)``
(checked for every ``x`` from -200,000 to 199,999), the equality of the
hardware form with the specification for every DAMP, prior and 11-bit LLR,
the widths of the offset and the difference, the ID bits against the
constant read-data bits, the address, a write just before a PASS, writes
during the command crossing, and the unchanged pass length. The timing of the
new single-cycle path and the size of the copied cones were not judged; the
plan's estimate of 150 to 250 gates was low, and the edit list holds 817
cells.
