Chegutu-ITD integration
=======================

Chegutu-ITD is delivered as one flat ASAP7 hard macro named ``itd``, with its
own clock trees, power grid and scan chains. It exchanges samples, priors and
extrinsics with the read channel and the LDPC decoder on ``clk``, is
programmed over APB on ``pclk``, and carries the write-data bus through to
the write formatter. Its ports and registers are given in the interface
description (Chegutu-ITD interface), and its floorplan and budgets are
derived in the specification (Chegutu-ITD specification).

Every measured figure below comes from run Q of 2026-12-25-closure, ``make
signoff`` of commit 9900101 on a clean clone, which gave SIGNOFF PASS.
``make integration-figures`` printed the pin, track, supply-pin, grid and
scan-chain figures from the run's ``6_final.odb`` and ``scan_chains.tsv``,
and the power, IR drop, clock, slack, wire, DRC and LVS figures from the
run's sign-off report (``build/signoff/itd/report.json``) and the IR check's
log. The abstract and the timing models are the run's hand-off views.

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
at least 0.048 um. Positions in run Q, from the south-west corner of the die:

.. list-table::
   :header-rows: 1
   :widths: 10 8 50 8 24

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge (um)
   * - west
     - M4
     - ``apb_*``
     - 89
     - y 21.840 to 49.032
   * - west
     - M4
     - ``pclk``
     - 1
     - y 44.892
   * - west
     - M4
     - ``clk``
     - 1
     - y 44.940
   * - west
     - M4
     - ``presetn``
     - 1
     - y 46.236
   * - west
     - M4
     - ``rst_n``
     - 1
     - y 47.532
   * - west
     - M4
     - ``wdb_in_valid``, ``wdb_in_data[255:0]``
     - 257
     - y 53.376 to 65.688
   * - west
     - M4
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - y 70.032 to 115.896
   * - east
     - M4
     - ``wdb_out_valid``, ``wdb_out_data[255:0]``
     - 257
     - y 53.376 to 65.688
   * - north
     - M5
     - ``smp_*``
     - 50
     - x 47.232 to 72.120
   * - south
     - M5
     - ``pri_*``
     - 42
     - x 140.448 to 152.760
   * - south
     - M5
     - ``ext_*``
     - 14
     - x 176.112 to 176.760

The west edge holds 368 pins, the east edge 257, the north edge 50 and the
south edge 56, which with the two supply pins makes the 733 ports of the
abstract.

Pass-through band
~~~~~~~~~~~~~~~~~

The pin placer held the 257 pins of each end of the pass-through bus to a
band of 19 um at mid-height (y 50.035 to 69.035 um), on both edges. In run Q
they fill y 53.376 to 65.688 um, 12.3 um of it, in bit order on consecutive
M4 tracks. ``wdb_in_valid`` and ``wdb_out_valid`` stand lowest at y 53.388,
bit 0 follows at y 53.436 and bit 255 stands highest at y 65.676. Every bit
has the same height on the west and east edges, so the SoC can run the bus
straight through its row of blocks. Inside the block the bus crosses on M6.

Layers
~~~~~~

The block takes every layer from M1 to M9 over its whole outline, and the
abstract of run Q obstructs all of them, so no SoC route may pass over it.
Signals that cross its row must go around it, apart from the pass-through
bus, which crosses inside the block.

======  ==============================================  ======================
Layer   Use inside the block                            Signal wire (um)
======  ==============================================  ======================
M1      cell pins, supply rails on the row edges        0
M2      signals, supply rails on the row edges          71,928
M3      signals, grid vias                              122,632
M4      signals, SRAM pins                              40,890
M5      signals, straps 0.12 um at 5.4 um pitch         26,367
M6      signals, straps 0.288 um at 5.4 um pitch        74,114
M7      signals, straps 0.544 um at 10.8 um pitch       2,156
M8      grid, 6 stripes a net, 1.6 um at 21.6 um pitch  0
M9      grid and supply pins, 11 stripes a net          0
======  ==============================================  ======================

Signal wire lengths are those of the sign-off's routing check in run Q, which
also found no signal net above M7. The grid's layers, stripe counts and widths
were read from the supply nets' special wires in the routed database, and its
pitches are those of the flow's grid script. M3 carries the grid only as
short pieces 0.034 um wide (5,835 on VDD and 5,844 on VSS) where the M2 rails
connect up to the M5 straps.

Power
-----

``VDD`` and ``VSS`` are the only supply pins. In run Q each is eleven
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
workload run in functional mode (35.48 us of simulated time, 1,629 nJ).

===============================  ================
Power at the workload, SS        Run Q (mW)
===============================  ================
clock network                    4.62
sequential cells                 6.63
combinational cells              8.26
SRAM macros                      26.39
total                            45.90
of which leakage                 1.48
===============================  ================

At 0.63 V the total draws about 73 mA through each rail.

IR drop
~~~~~~~

The limit is 2% of the supply on each rail, 12.6 mV at 0.63 V. The sign-off
measured the block's own drop from its M9 pins, with every stripe held at the
supply, so the SoC's grid must keep its drop from the supply to those pins
within the remainder.

======  ==============================  ==============  ==================================
Rail    Block from its M9 pins (run Q)  Limit           Left for the SoC grid to the pins
======  ==============================  ==============  ==================================
VDD     1.17% (7.38 mV)                 2% (12.6 mV)    0.83% (5.22 mV)
VSS     1.21% (7.63 mV)                 2% (12.6 mV)    0.79% (4.97 mV)
======  ==============================  ==============  ==================================

Both worst points lie at the register file ``u_detector/u_sm_mem``, at
x 199.26 um, y 101.3 um (VDD) and 100.9 um (VSS), in run Q. The SoC's share
holds at SS with the block drawing its workload current.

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
has its own tree inside the block, and each SRAM clock pin hangs on its own
BUFx24 about 60 ps ahead of the register mean at SS (specification, Clock
tree).

Insertion delay
~~~~~~~~~~~~~~~

The insertion delays from the ``clk`` and ``pclk`` pins have not been
measured for this document yet. The table is kept for those figures, and no
cell of it holds a value.

=========  ======  ===================================  ===================================
Clock      Corner  At registers: mean, min, max (ps)    At macro clock pins: mean, min, max (ps)
=========  ======  ===================================  ===================================
``clk``    SS      to be measured                       to be measured
``clk``    FF      to be measured                       to be measured
``pclk``   SS      to be measured                       no macro on ``pclk``
``pclk``   FF      to be measured                       no macro on ``pclk``
=========  ======  ===================================  ===================================

The Liberty models of run Q's hand-off views also carry ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs on both clock pins.

Skew at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers on port paths must lie within 5% of the period of the mean
arrival, 58.8 ps for ``clk`` and 500 ps for ``pclk``. The sign-off measured
the largest offset from the mean in run Q.

=========  ===============  ========  ========  ========  ========
Clock      Port registers   SS (ps)   TT (ps)   FF (ps)   Limit
=========  ===============  ========  ========  ========  ========
``clk``    690              43.5      30.8      24.0      58.8 ps
``pclk``   173              6.8       4.7       4.1       500 ps
=========  ===============  ========  ========  ========  ========

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The SDC takes as reference the register
whose arrival lies nearest that mean at every corner (``at_mean_arrival``,
which sets ``-reference_pin`` on each input and output delay). In run Q the
sign-off measured the mean arrival of ``clk`` at 450.5 ps at SS, 333.2 ps at
TT and 264.0 ps at FF, and that of ``pclk`` at 256.1, 184.5 and 142.9 ps,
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
falls from SS to FF by about 40% (450.5 to 264.0 ps in run Q), so a SoC tree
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
``rst_n`` alone     The core stops a running LOAD or pass, empties its skid buffers, FIFOs and extrinsic stream, and sets the loaded length to zero. The registers keep their values, and a command in flight or running completes with STATUS.RESULT 2 and IRQ_STATUS.ABORTED.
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

Both stages are on scan chains 3 to 5, so the bus carries scan data while
the chains shift.

In run Q the block's worst setup path at SS is ``wdb_in_valid`` into the
clock gate of the west stage, with 19.0 ps of slack, so the SoC must keep
that input within its 640 ps. The worst output setup slack at SS, 204.0 ps,
is on ``wdb_out_data[97]``.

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
arrival. In run Q the shift mode had 939.3 ps of setup slack at SS and the
same hold slack as the functional mode (3.3 ps at FF). In functional mode
the scan outputs follow the last flop of each chain, and the scan ports keep
half a period of external delay (588 ps on ``clk``, 5,000 ps on ``pclk``).

========  =======  =====  ================  ===========================
Chain     Clock    Flops  ``scan_out``      Last flop (run Q)
========  =======  =====  ================  ===========================
0         pclk     214    true              ``u_apb_regs``
1         clk      1,254  true              ``u_frontend/u_interp_b``
2         clk      1,255  inverted          ``u_frontend/u_fetch``
3         clk      1,255  inverted          ``u_wdb_pipe``
4         clk      1,255  inverted          ``u_wdb_pipe``
5         clk      1,255  inverted          ``u_frontend/u_load``
6         clk      1,255  inverted          ``u_frontend/u_load``
7         clk      1,255  inverted          ``u_frontend/u_fetch``
========  =======  =====  ================  ===========================

The eight chains hold 8,998 flops. A load of the longest chain takes 1,255
shift cycles, 12.55 us at 100 MHz. The scan shift simulation of run Q's final
netlist flushed every chain (``SCAN PASS: 8 chains, longest 1255 flops,
11594 bits checked``).

The flow stitches the chains by location after global placement, chain 0
through the ``pclk`` flops and chains 1 to 7 through seven bands of ``clk``
flops from south to north, and no chain ends on the first stage of a
synchronizer. It writes the order to ``scan_chains.tsv`` beside the final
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
* DRC ran the kit's deck on 58 of the die's 288 windows that the tool samples,
  with the 18 rules that stock blocks also break left out (34,767 markers in
  run Q). The full die has not been checked.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins without extracting devices (0 shorts, 0 of 55,288 nets open in run Q),
  and the SRAMs in DRC and LVS are black boxes taken as their LEF pins.
* The hold margin at FF is thin, 3.3 ps in run Q after the ECO's one swap,
  and the worst setup slack at SS is 19.0 ps.
* The insertion delays of the clock table above are still to be measured.

Hand-off views
--------------

``make views`` writes the views of the routed block to ``build/itd/views``
from ``6_final.odb`` and the flow's extracted ``6_final.spef``. ``make
signoff`` runs it before the sign-off.

==================  ====================================================================
File                Contents
==================  ====================================================================
``itd.lef``         abstract, with the pins and obstructions on every layer over the outline
``itd.v``           netlist without the physical-only cells
``itd.spef``        parasitics of the routed block
``itd_ss.lib``      timing model at SS, from the clock pins with zero source latency
``itd_ff.lib``      timing model at FF, likewise
``itd_func.sdc``    functional constraints
``itd_shift.sdc``   shift constraints
==================  ====================================================================

The timing models were written without the port drivers of the SDC, which
would otherwise count the clock driver into every arc. Both SDC files source
the sign-off's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so they can
be read only where that file is installed. Read without ``ITD_SCAN_FREE`` in
the environment, ``itd_func.sdc`` holds ``test_mode`` and ``scan_en`` low.
The GDS (``6_final.gds``), the DEF (``6_final.def``) and the chain order
(``scan_chains.tsv``) stay beside the final database in
``build/itd/results/asap7/itd/base``.

``make integration-figures`` prints the figures of this document from a
routed database (``ITD_FIGURES_DB``, default the final one), its chain file
(``ITD_FIGURES_CHAINS``) and its sign-off report (``ITD_FIGURES_REPORT``,
default ``build/signoff/itd/report.json``). It fails when any of them is
missing or lacks a figure.
