Chegutu-ITD integration
=======================

Chegutu-ITD is delivered as one flat ASAP7 hard macro named ``itd``, with its
own clock trees, power grid and scan chains. It exchanges samples, priors and
extrinsics with the read channel and the LDPC decoder on ``clk``, is
programmed over APB on ``pclk``, and carries the write-data bus through to
the write formatter. Its ports and registers are given in the interface
description (Chegutu-ITD interface), and its floorplan and budgets are
derived in the specification (Chegutu-ITD specification).

This is release 1.1. Every measured figure below comes from the release
run of 2026-12-25-release-1.1, ``make signoff`` of commit 89845e7 on a clean
clone, which gave SIGNOFF PASS. Release 1.0 (commit 1c19483) has the same
RTL, outline, pins and grid, and a deeper clock tree. ``make integration-figures`` printed the
pin, track, supply-pin, grid and scan-chain figures from the run's
``6_final.odb`` and ``scan_chains.tsv``, and the power, IR drop, clock,
slack, wire, DRC and LVS figures from the run's sign-off report
(``build/signoff/itd/report.json``). ``make clock-insertion`` on the same
database gave the insertion delays. The abstract and the timing models are
the run's hand-off views.

Outline and orientation
-----------------------

==========  ============  ============  ==========================================
Outline     Width (um)    Height (um)   Position
==========  ============  ============  ==========================================
die         238.14        119.07        origin at the south-west corner
core        235.98        116.91        inset 1.08 um on every side
==========  ============  ============  ==========================================

The pins on the west and east edges are on M4, which runs horizontally in the
kit, and those on the north and south edges are on M5, which runs vertically.
The block can therefore be placed in R0, MX, MY or R180, and never turned by
90 degrees, which would leave every pin across its layer's preferred
direction. MY and R180 swap the west and east edges, so the pass-through input
then faces east. Every pin centre lies on the block's M4 or M5 tracks, at
0.012 um plus a multiple of 0.048 um from the origin in R0 (0 of 625 M4 pins
and 0 of 106 M5 pins off the tracks). The origin must be placed so that these
tracks coincide with the SoC's own.

Pins
~~~~

Each signal pin is a 0.084 x 0.024 um rectangle on M4 at the west and east
edges, and 0.024 x 0.084 um on M5 at the north and south edges, at a pitch of
at least 0.048 um. Positions in the release run are given from the
south-west corner of the die:

.. list-table::
   :header-rows: 1
   :widths: 10 8 50 8 24

   * - Edge
     - Layer
     - Ports
     - Pins
     - Pin centres along the edge (um)
   * - west
     - M4
     - ``apb_*``
     - 89
     - y 6.444 to 49.020
   * - west
     - M4
     - ``presetn``
     - 1
     - y 7.692
   * - west
     - M4
     - ``rst_n``
     - 1
     - y 23.724
   * - west
     - M4
     - ``pclk``
     - 1
     - y 29.772
   * - west
     - M4
     - ``clk``
     - 1
     - y 48.444
   * - west
     - M4
     - ``wdb_in_valid``, ``wdb_in_data[255:0]``
     - 257
     - y 53.388 to 65.676
   * - west
     - M4
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - y 70.044 to 117.276
   * - east
     - M4
     - ``wdb_out_valid``, ``wdb_out_data[255:0]``
     - 257
     - y 53.388 to 65.676
   * - north
     - M5
     - ``smp_*``
     - 50
     - x 46.092 to 68.748
   * - south
     - M5
     - ``pri_*``
     - 42
     - x 138.108 to 153.468
   * - south
     - M5
     - ``ext_*``
     - 14
     - x 176.124 to 180.540

The west edge holds 368 pins, the east edge 257, the north edge 50 and the
south edge 56, which with the two supply pins makes the 733 ports of the
abstract.

Pass-through band
~~~~~~~~~~~~~~~~~

The pin placer held the 257 pins of each end of the pass-through bus to a
band of 19 um at mid-height (y 50.035 to 69.035 um), on both edges. In the release
run they fill y 53.376 to 65.688 um, 12.3 um of it, in bit order on consecutive
M4 tracks. ``wdb_in_valid`` and ``wdb_out_valid`` stand lowest at y 53.388,
bit 0 follows at y 53.436 and bit 255 stands highest at y 65.676. Every bit
has the same height on the west and east edges, so the SoC can run the bus
straight through its row of blocks. Inside the block the bus crosses on M6.

Layers
~~~~~~

The block takes every layer from M1 to M9 over its whole outline, and the
abstract of the release run obstructs all of them, so no SoC route may pass over it.
Signals that cross its row must go around it, apart from the pass-through
bus, which crosses inside the block.

======  ==============================================  ======================
Layer   Use inside the block                            Signal wire (um)
======  ==============================================  ======================
M1      cell pins, supply rails on the row edges        0
M2      signals, supply rails on the row edges          71,523
M3      signals, grid vias                              115,893
M4      signals, SRAM pins                              51,653
M5      signals, straps 0.12 um at 5.4 um pitch         20,787
M6      signals, straps 0.288 um at 5.4 um pitch        67,414
M7      signals, straps 0.544 um at 10.8 um pitch       1,845
M8      grid, 6 stripes a net, 1.6 um at 21.6 um pitch  0
M9      grid and supply pins, 11 stripes a net          0
======  ==============================================  ======================

Signal wire lengths are those of the sign-off's routing check in the release
run, which
also found no signal net above M7. The grid's layers, stripe counts and widths
were read from the supply nets' special wires in the routed database, and its
pitches are those of the flow's grid script. M3 carries the grid only as
short pieces 0.034 um wide (5,835 on VDD and 5,844 on VSS) where the M2 rails
connect up to the M5 straps.

Power
-----

``VDD`` and ``VSS`` are the only supply pins. In the release run each is
eleven
vertical M9 stripes, 1.6 um wide, that run from y 1.071 to 117.999 um,
1.071 um short of the north and south edges.

======  ======  =====  ========  ====================  ========
Pin     Use     Layer  Stripes   First stripe at x     Pitch
======  ======  =====  ========  ====================  ========
VSS     ground  M9     11        4.280 to 5.880 um     21.6 um
VDD     power   M9     11        7.480 to 9.080 um     21.6 um
======  ======  =====  ========  ====================  ========

The last stripes stand at x 220.280 (VSS) and 223.480 um (VDD). The SoC's
grid must connect to every stripe of both nets, because the block's IR drop
was taken with each stripe held at the supply over its whole length.

The power below is the sign-off's estimate at SS (0.63 V) on the bench's
workload run in functional mode (35.48 us of simulated time, 1,592 nJ).

===============================  ================
Power at the workload, SS        Release run (mW)
===============================  ================
clock network                    3.64
sequential cells                 6.67
combinational cells              8.16
SRAM macros                      26.39
total                            44.86
of which leakage                 1.47
===============================  ================

At 0.63 V the total draws about 71 mA through each rail.

IR drop
~~~~~~~

The limit is 2% of the supply on each rail, 12.6 mV at 0.63 V. The sign-off
measured the block's own drop from its M9 pins, with every stripe held at the
supply, so the SoC's grid must keep its drop from the supply to those pins
within the remainder.

======  ==============================  ==============  ==================================
Rail    Block from its M9 pins          Limit           Left for the SoC grid to the pins
======  ==============================  ==============  ==================================
VDD     1.20% (7.54 mV)                 2% (12.6 mV)    0.80% (5.06 mV)
VSS     1.20% (7.56 mV)                 2% (12.6 mV)    0.80% (5.04 mV)
======  ==============================  ==============  ==================================

The worst VDD point lies at the clock buffer ``clkbuf_split_11`` (x 198.40
um, y 82.35 um), and the worst VSS point at the register file
``u_detector/u_sm_mem`` (x 199.26 um, y 100.94 um), in the detector's
north-east. The SoC's share holds at SS with the block drawing its
workload current.

Clocks
------

=========  ====================  ============================  ===========================
Clock      Functional period     Shift period                  Relation
=========  ====================  ============================  ===========================
``clk``    1,176 ps (850 MHz)    10,000 ps (100 MHz, tester)   core clock
``pclk``   10,000 ps (100 MHz)   10,000 ps (100 MHz, tester)   asynchronous to ``clk``
=========  ====================  ============================  ===========================

Both clocks carry 35 ps of setup and 8 ps of hold uncertainty in every mode.
The block was timed with each clock pin driven by a BUFx4, a leaf of the
SoC's tree, and the SoC's leaf driver must be at least as strong. Each clock
has its own tree inside the block. Each SRAM clock pin hangs on a buffer of
its own, set ahead of the register mean so that the SRAM inputs need fewer
hold buffers (specification, Clock tree). The register file's two clock pins
are 54.1 and 53.7 ps ahead at SS in the release run, within the 45 to 75 ps
that the specification plans.

Insertion delay
~~~~~~~~~~~~~~~

``make clock-insertion`` measured the insertion delay from each clock pin
of the release run's final database, one corner a session, with the flow's
extracted parasitics. Each arrival is taken midway between the early and
the late one. The macro figures rest on typical-only SRAM models and are
estimates.

=========  ======  ==========  ===================================  ===================================
Clock      Corner  Registers   At registers: mean, min, max (ps)    At macro clock pins: mean, min, max (ps)
=========  ======  ==========  ===================================  ===================================
``clk``    SS      8,804       353.3, 327.5, 377.8                  275.8, 259.6, 299.6 (6 pins)
``clk``    FF      8,804       212.4, 194.4, 228.1                  164.6, 153.8, 179.1 (6 pins)
``pclk``   SS      214         163.3, 133.7, 181.7                  no macro on ``pclk``
``pclk``   FF      214         89.2, 73.1, 98.9                     no macro on ``pclk``
=========  ======  ==========  ===================================  ===================================

The ``clk`` tree has 204 buffers and 366 clock gates on the paths to these
sinks, with 5 to 8 buffer levels from the port, and the ``pclk`` tree 14
buffers and 21 clock gates. The macro clock pins stand ahead of the register
mean by these amounts:

======================================  ==========  ==========
Macro clock pin                         SS (ps)     FF (ps)
======================================  ==========  ==========
``u_frontend/u_smp_mem_a``              92.3        57.5
``u_frontend/u_smp_mem_b``              93.7        58.6
``u_prior_buf/u_pri_mem_0``             86.5        52.4
``u_prior_buf/u_pri_mem_1``             84.6        51.6
``u_detector/u_sm_mem``, ``rclk``       54.1        33.5
``u_detector/u_sm_mem``, ``wclk``       53.7        33.3
======================================  ==========  ==========

The Liberty models also carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on both clock pins, as ``write_timing_model``
writes them. The views check does not compare them.

Skew at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers on port paths must lie within 5% of the period of the mean
arrival, 58.8 ps for ``clk`` and 500 ps for ``pclk``. The sign-off measured
the largest offset from the mean in the release run.

=========  ===============  ========  ========  ========  ========
Clock      Port registers   SS (ps)   TT (ps)   FF (ps)   Limit
=========  ===============  ========  ========  ========  ========
``clk``    689              21.6      19.2      18.0      58.8 ps
``pclk``   173              29.7      21.0      16.2      500 ps
=========  ===============  ========  ========  ========  ========

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The flow's SDC takes as reference the
register whose arrival lies nearest that mean at every corner
(``at_mean_arrival``, which sets ``-reference_pin`` on each input and output
delay), and the hand-off SDC of each corner carries that register's early
and late arrival as numbers. In the release run the sign-off measured the
mean arrival of ``clk`` at 353.3 ps at SS, 264.5 ps at TT and 212.4 ps at
FF, and that of ``pclk`` at 163.3, 116.0 and 89.2 ps,
from the clock edge at the port.

======================  ===========================  ===============================
Ports                   SoC's share (external)       Block's share
======================  ===========================  ===============================
``smp_*``               530 ps                       1,176 - 530 - 35 = 611 ps
``pri_*``, ``ext_*``    470 ps                       1,176 - 470 - 35 = 671 ps
``wdb_*``               640 ps                       1,176 - 640 - 35 = 501 ps
``apb_*``               5,000 ps                     10,000 - 5,000 - 35 = 4,965 ps
======================  ===========================  ===============================

On an input the SoC's share runs from the clock edge at its launching
register to the pin, and on an output from the pin to its capturing
register, setup included. The minimum delays are 0, so the block's hold
checks take an input to change no earlier than the reference edge, and the
SoC covers the hold time of its own capturing registers. The block was timed
with every data input driven by a BUFx2 in RVT, 4 fF on every output and
10 fF on ``wdb_out_*``, and a 200 ps transition limit. The pass-through outputs
assume a repeater about 50 um from the pin (specification, Port drivers and
loads).

The SoC's tree must therefore clock the neighbouring registers of the
``smp``, ``pri``, ``ext`` and ``wdb`` ports at the block's mean register
arrival, at SS and at FF alike. In the SoC's clock tree synthesis, the
block's ``clk`` pin is a sink whose insertion delay is that mean, and the
SoC's registers on these ports are balanced to it. Any difference between
them comes out of the SoC's side. A neighbour clocked later than the mean
loses the difference from its 530, 470 or 640 ps on an input, and one clocked
earlier loses it from its share on an output. On the opposite paths the
difference adds to the hold time that the SoC's own wiring must cover. The block's mean arrival
falls from SS to FF by about 40% (353.3 to 212.4 ps in the release run), so a SoC tree
that matches it at one corner only leaves the difference at the other. The
same holds for ``pclk`` and the APB, where the 5,000 ps budgets leave ample
room.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low. Each must be held
low for at least 3 ``pclk`` cycles (30 ns), and each is synchronized into
both clock domains by three scan flops. The raw reset reaches only the first
stages of those synchronizers, and sign-off bounds each port to them at
1,176 ps. ``test_mode`` holds every synchronized reset released.

==================  =========================================================================
Reset               Effect
==================  =========================================================================
``rst_n`` alone     The core stops a running LOAD or pass, empties its skid buffers, FIFOs and extrinsic stream, and sets the loaded length to zero. The registers keep their values. Which commands are reported as aborted is given in the Chegutu-ITD interface, Resets.
``presetn`` alone   Every ``pclk`` register returns to its reset value and both halves of the command crossing clear. A command not yet accepted by the core is dropped. A LOAD or pass already accepted runs to its end without a result, and commands are rejected until STATUS.CORE_BUSY falls.
both                Everything but the pass-through bus is reset.
==================  =========================================================================

``smp_ready`` and ``pri_ready`` fall one ``clk`` cycle before the core
enters reset, so no beat is taken at the reset edge. Counting the first
rising edge of ``clk`` at which ``rst_n`` is sampled low as edge 1, the
readies fall at edge 3 and the core enters reset at edge 4, where
``ext_valid`` falls. On release the core runs from the fourth rising edge at
which ``rst_n`` is high, and the readies rise no earlier. STATUS.CORE_RESET
stays set, and commands are rejected, for up to 3 ``pclk`` cycles after
``rst_n`` rises. ``apb_pready`` stays high through either reset.

Pass-through bus
----------------

The write-data bus passes through exactly two ``clk`` register stages, the
first in the west column and the second in the east column.
``wdb_out_valid`` and ``wdb_out_data`` equal ``wdb_in_valid`` and
``wdb_in_data`` two ``clk`` cycles earlier in every cycle. The data stages
load only while their valid is high, so ``wdb_out_data`` keeps the last
valid beat while ``wdb_out_valid`` is low.

Neither stage is reset, and the clock gates of the data stages do not open
in reset. A beat in flight when ``rst_n`` or ``presetn`` is asserted leaves
the east stage on schedule, two cycles after it entered, and the last beat
stays on the outputs, so a reset cannot cut a sector on this bus.

Both stages are on scan chains 3 to 6 (504 of their 514 flops on chains 4
and 5), so the bus carries scan data while the chains shift.

In the release run the worst input setup path of the bus at SS is
``wdb_in_valid`` into the clock gate of the west stage, with 30.2 ps of
slack, which is also the block's worst setup path at SS, so the SoC must keep
that input within its 640 ps. The worst output setup slack of the bus at SS,
277.9 ps, is on ``wdb_out_valid``. The worst setup path between registers at
SS, 31.8 ps, lies inside the timing loop.

Scan
----

=============  =====  ====  ==========================================
Port           Dir    Bits  Use
=============  =====  ====  ==========================================
``test_mode``  in     1     test mode, holds the synchronized resets released
``scan_en``    in     1     shift enable, and test enable of every clock gate
``scan_in``    in     8     chain inputs
``scan_out``   out    8     chain outputs
=============  =====  ====  ==========================================

=============  ==============  ============  ====================================================
Mode           ``test_mode``   ``scan_en``   Clocks
=============  ==============  ============  ====================================================
functional     low             low           ``clk`` 850 MHz, ``pclk`` 100 MHz
shift          high            high          both 100 MHz from the tester
=============  ==============  ============  ====================================================

Sign-off times these two modes only. Capture, with ``test_mode`` high and
``scan_en`` low, has no constraint mode of its own. In shift the tester's
inputs settle within 2,000 ps after the shift edge and its outputs are
strobed 2,000 ps before the next one, both counted from the mean register
arrival. In the release run the shift mode had 934.9 ps of setup slack at
SS and the same hold slack as the functional mode (9.5 ps at FF). In functional mode
the scan outputs follow the last flop of each chain, and the scan ports keep
half a period of external delay (588 ps on ``clk``, 5,000 ps on ``pclk``).

========  =======  =====  ================  ===============================
Chain     Clock    Flops  ``scan_out``      Last flop (release run)
========  =======  =====  ================  ===============================
0         pclk     214    true              ``u_apb_regs``
1         clk      1,257  inverted          ``u_ctrl``
2         clk      1,258  true              ``u_frontend/u_fetch``
3         clk      1,258  true              ``u_prior_buf``
4         clk      1,257  inverted          ``u_prior_buf``
5         clk      1,258  true              ``u_prior_buf``
6         clk      1,258  true              ``u_frontend/u_load``
7         clk      1,258  true              ``u_frontend/u_load``
========  =======  =====  ================  ===============================

The eight chains hold 9,018 flops. A load of the longest chain takes 1,258
shift cycles, 12.58 us at 100 MHz. The scan shift simulation of the release
run's final netlist flushed every chain (``SCAN PASS: 8 chains, longest 1258
flops, 11622 bits checked``).

The flow stitches the chains by location after global placement, chain 0
through the ``pclk`` flops and chains 1 to 7 through seven bands of ``clk``
flops from south to north, and stitches them again after the clock tree,
before hold repair: in the order of the leaf clock nets and by location
within each leaf, with the same eight chains, ports and lengths. Each chain
starts after the ``scan_in`` pin's input buffer, ends on the ``scan_out``
pin's output buffer, and ends on a flop behind no clock gate that is no
synchronizer's first stage (specification, Scan). It writes the order to ``scan_chains.tsv`` beside the final
database, one row a flop with the columns ``chain``, ``position``,
``instance``, ``clock`` and ``inverted``. Position 0 is driven from
``scan_in``, and each later flop takes the inverted output of the one before
it, so ``inverted`` marks the flops that hold the complement of the bit
shifted in. ``scan_out`` is the inverted output of the last flop, so a chain
of odd length returns its bits inverted. The order follows the placement and
changes with every rebuild, so the test program must be generated from the
file of the database that is delivered.

APB4
----

The register file is an APB4 completer on ``pclk``, and ``apb_pready`` is
tied high, so every transfer takes exactly two cycles. It relies on these
rules of the protocol:

* A transfer is a setup phase (``apb_psel`` high, ``apb_penable`` low)
  followed by one access phase (both high).
* ``apb_paddr``, ``apb_pwrite``, ``apb_pwdata`` and ``apb_pstrb`` hold their
  setup-phase values through the access phase.

Registers are at word addresses, and any other address, an unaligned one
included, returns ``apb_pslverr`` and changes nothing. The block decides its
response in the setup phase, so ``apb_prdata`` and ``apb_pslverr`` come from
flops. When a master breaks the rules above, the block does what the table
gives. The interface description states the first two rows, and the others
follow from the register file's design.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Master
     - Block
   * - changes the data of a CMD write before the access phase
     - checks, answers and issues the command of the setup phase
   * - changes the address, strobes or data of any other write before the access phase
     - checks the write in the setup phase and writes the access phase's address, strobes and data
   * - turns a write into a read in the access phase
     - writes all the same, because the direction is taken in the setup phase
   * - turns a read into a write in the access phase
     - writes nothing and returns the read data of the setup phase
   * - holds the access phase for more than a cycle
     - acts in the first access cycle only, and later cycles return 0 without an error
   * - raises ``apb_psel`` and ``apb_penable`` together
     - sees no setup phase, writes nothing and returns 0 without an error
   * - drops ``apb_psel`` in the access phase
     - writes and issues nothing

The second row means that a master which changes the address between the
phases can write a configuration register that the setup phase's check would
have rejected while the core is busy.

Release 1.2
-----------

Release 1.2 is release 1.1 with the EXT_DAMP register, built as an ECO on the
release 1.1 database (specification, ECO of release 1.2). Its outline, pins,
pin order, power grid, macros and clock tree are those of release 1.1, with
16 flops and one clock gate added on existing leaves. The figures of this
section come from the development run of 2026-12-26-eco, not from a release
run, and the rest of these notes describe release 1.1.

* The ID register reads 0x49544402, and EXT_DAMP at 0x034 (reset 0x5) sets
  the damping of the extrinsic LLRs. At its reset value every output equals
  that of release 1.1, so software written for release 1.1 runs unchanged
  (interface, Registers).
* ``make eco1`` writes the views of release 1.2 into ``build/eco1/views``,
  with the same files as those of release 1.1, from the ECO database and its
  own extraction, and reads them back in OpenSTA. The check passed in the
  development run.
* The new flops lengthen chains 0, 1 and 4, so three chains change length and
  two change the polarity of ``scan_out``. The test program must be generated
  from the chain file of release 1.2. The scan shift simulation of the ECO
  netlist flushed every chain (``SCAN PASS: 8 chains, longest 1267 flops,
  11750 bits checked``).

========  =======  ===================  ===================  =======================
Chain     Clock    Flops, release 1.1   Flops, release 1.2   ``scan_out``, release 1.2
========  =======  ===================  ===================  =======================
0         pclk     214                  217                  inverted
1         clk      1,257                1,260                true
4         clk      1,257                1,267                inverted
========  =======  ===================  ===================  =======================

* Setup slack at SS in ``func`` is 28.0 ps, on the path from the snapshot of
  DAMP to the reorder buffer, and hold slack at FF is 9.6 ps. Power at the
  workload is 45.1 mW and cell area 7,678.5 um2 (both estimates, as below).

Estimates and open items
------------------------

* The SRAM macros have only a typical timing and power view. Sign-off derates
  their cells by 10% early and late, paths that touch them are estimates, and
  their power is what their Liberty and the sign-off's fixed powers give
  (3.5 mW for each sample macro, 2.0 mW for each prior macro and 1.0 mW for
  the register file). The power and the IR drop above are estimates for that
  reason.
* The switching activity comes from a simulation without cell delays, so
  glitch power is left out.
* The IR drop is measured from the M9 pins without a bump map. The flow's own
  analysis, without the workload's activity, gave 2.41% on VDD in run K of
  2026-12-24-first-pass.
* DRC ran the kit's deck on 58 of the die's 288 windows that the sign-off
  samples, with the 19 rules that stock blocks also break left out (33,463
  markers in the release run), and found no violation. Release 1.0's
  database was drawn 24 more times, about 210 windows in all, with none
  found; release 1.1's database was drawn only by the sign-off. The windows
  never drawn lie mostly over the SRAMs, and none of them has been checked.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins without extracting devices (0 shorts, 0 of 52,464 nets open in the
  release run), and the SRAMs in DRC and LVS are black boxes taken as their
  LEF pins.
* The hold margin at FF is thin, 9.5 ps in the release run, and the worst
  setup slack at SS is 30.2 ps. Hold inside a block can read a few ps worse
  in the SoC's flat timing than alone.

Hand-off views
--------------

``make views`` writes every view of the routed block into
``build/itd/views``, and ``make signoff`` runs it after the timing ECO. The
views are built, not kept in the repository.

=========================  ================================================================
File                       Contents
=========================  ================================================================
``itd.gds``                layout after the timing ECO, with each SRAM as an empty cell of its macro's name
``itd.lef``                abstract, with the pins and obstructions on every layer over the outline
``itd.v``                  netlist without the physical-only cells
``itd.spef``               parasitics of the routed block, extracted by the flow
``itd_ss.lib``             timing model at SS, late clock-to-output delays
``itd_ss_min.lib``         the same model with the early clock-to-output delays, for ``read_liberty -min``
``itd_ff.lib``             timing model at FF, late clock-to-output delays
``itd_ff_min.lib``         the same model with the early clock-to-output delays
``itd_func_ss.sdc``        functional constraints at SS
``itd_func_ff.sdc``        functional constraints at FF
``itd_shift_ss.sdc``       shift constraints at SS
``itd_shift_ff.sdc``       shift constraints at FF
``itd_scan_chains.tsv``    scan chain order, as described under Scan
``itd_vt_mix.csv``         cell count and share of each threshold flavour, from ``make vt-mix``
=========================  ================================================================

The GDS holds no layout for the five SRAMs. Their cells
(``fakeram7_256x256``, ``fakeram_256x128`` and ``fakeregfile_128x64``) are
empty, and the SoC's merge must supply them. The SPEF was extracted
before the timing ECO, whose threshold swaps keep every cell's footprint and
wire, and in the release run the ECO swapped 13 cells.

Each SDC file is plain SDC in ps and fF for one mode at one corner, to be
read with ``itd.v``, ``itd.spef`` and the kit's Liberty of that corner. It
holds the clocks, uncertainties, derates, case analysis, port drivers and
loads, the exceptions with their reasons, and the port delays, in which the
early and late arrival of the register nearest the mean is written as a
number (``clk_arrival_min`` and ``clk_arrival_max`` at the head of the
file). It sources nothing and reads no environment variable. The timing
models were written from the functional SDC without its port drivers,
because ``write_timing_model`` would count the clock driver into every arc,
and each input check and clock-to-output delay of a model was then timed
again on the flat block with the drivers in place. The derates are in the
model's checks, while its delays are nominal, since the integrating timer
derates the delays of a model but not its checks.

``make views-check`` reads the views back in OpenSTA. For each mode at SS
and FF it times the flat block with the hand-off SDC and with the flow's
SDC, and compares the worst setup and hold slack of every port group and of
the register-to-register paths. For the functional mode at each corner it
times the timing model inside a wrapper with the hand-off SDC and compares
every port group's slack with that of the flat block. It fails on a
difference over 1 ps against the flow's SDC, or a model over 2 ps more
optimistic than the flat block. In the release run every compared group of
the hand-off SDC was within 0.01 ps of the flow's SDC (108 comparisons,
both modes at SS and FF), and every group of both models gave the flat
block's slack, 0.00 ps of optimism in 50 comparisons. OpenSTA passes no clock edge through a clock gate whose SE is
held at 1, so in shift mode the registers behind the clock gates are not
timed by either SDC in OpenSTA, and the shift figures compare the ungated
registers only. The sign-off times the gated registers in shift mode
(Scan, above).

``make integration-figures`` prints the figures of this document from a
routed database (``ITD_FIGURES_DB``, default the final one), its chain file
(``ITD_FIGURES_CHAINS``) and its sign-off report (``ITD_FIGURES_REPORT``,
default ``build/signoff/itd/report.json``). It fails when any of them is
missing or lacks a figure.
