Chegutu-ITD interface
=====================

This is what is seen at the ports and registers of ``itd``. It is complete
enough to verify the block from, and it gives the outcome, or says that the
order is free, wherever two requests can meet on one address or resource.
The arithmetic behind the data is given in the specification (Chegutu-ITD
specification).

Ports
-----

====================  =====  ====  =====  ============================================
Port                  Dir    Bits  Clock  Use
====================  =====  ====  =====  ============================================
``clk``               in     1            core clock, 850 MHz
``rst_n``             in     1            core reset, active low
``pclk``              in     1            APB clock, 100 MHz
``presetn``           in     1            APB reset, active low
``apb_psel``          in     1     pclk   APB4 select
``apb_penable``       in     1     pclk   APB4 enable
``apb_pwrite``        in     1     pclk   APB4 write
``apb_paddr``         in     12    pclk   byte address
``apb_pwdata``        in     32    pclk   write data
``apb_pstrb``         in     4     pclk   write byte strobes
``apb_pprot``         in     3     pclk   protection, ignored
``apb_prdata``        out    32    pclk   read data
``apb_pready``        out    1     pclk   always high
``apb_pslverr``       out    1     pclk   error response
``apb_irq``           out    1     pclk   interrupt, active high level
``smp_valid``         in     1     clk    sample beat valid
``smp_ready``         out    1     clk    sample beat ready
``smp_data``          in     48    clk    four samples of each reader
``pri_valid``         in     1     clk    prior beat valid
``pri_ready``         out    1     clk    prior beat ready
``pri_data``          in     40    clk    eight 5-bit priors
``ext_valid``         out    1     clk    extrinsic beat valid
``ext_ready``         in     1     clk    extrinsic beat ready
``ext_data``          out    12    clk    two 6-bit extrinsic LLRs
``wdb_in_valid``      in     1     clk    pass-through valid in
``wdb_in_data``       in     256   clk    pass-through data in
``wdb_out_valid``     out    1     clk    pass-through valid out
``wdb_out_data``      out    256   clk    pass-through data out
``test_mode``         in     1            scan test mode
``scan_en``           in     1            scan shift enable
``scan_in``           in     8            scan chain inputs
``scan_out``          out    8            scan chain outputs
====================  =====  ====  =====  ============================================

Every output is driven by a flop. In functional mode ``test_mode`` and
``scan_en`` are low.

Streams
-------

The three streams use valid/ready handshakes. A beat is transferred on a
rising edge of ``clk`` at which both valid and ready are high. Valid must not
depend on ready. Each input takes its beat into one register stage, and
``smp_ready`` and ``pri_ready`` are registered. One entry is enough because
neither packer ever stalls: the sample macros are only written during a
LOAD, and the prior writer has priority over the prior reader.

=========  ==================================================================
Stream     Beat layout
=========  ==================================================================
samples    reader A samples 4m to 4m+3 in bits 23:0, reader B in bits 47:24, oldest in the low six bits of each half
priors     priors 8m to 8m+7 in bits 39:0, the earliest in bits 4:0
extrinsic  ``E_(2m)`` in bits 5:0 and ``E_(2m+1)`` in bits 11:6
=========  ==================================================================

``smp_ready`` is high only while a LOAD is running and fewer than LOAD_BEATS
beats have been taken. ``pri_ready`` is high only during a pass with priors,
from the second cycle after the core accepts the PASS command, until
``8N`` beats have been taken. Beats offered at other times are not taken and stay at the
port. A pass without priors never raises ``pri_ready``. ``ext_valid`` rises
once the first extrinsic beat of a pass is ready, and the pass sends exactly
``32N`` beats. ``ext_valid`` stays high until its beat is taken or the core
enters reset, and ``ext_data`` holds its value while ``ext_valid`` is high and
``ext_ready`` is low.

Pass-through bus
----------------

``wdb_out_valid`` and ``wdb_out_data`` equal ``wdb_in_valid`` and
``wdb_in_data`` two ``clk`` cycles earlier, in every cycle, whatever
``rst_n``, ``presetn``, loads and passes do. The data stages load only while
their valid is high, so ``wdb_out_data`` keeps the last valid beat while
``wdb_out_valid`` is low. Neither stage is reset.

Registers
---------

The registers are 32 bits wide at word addresses. A read of a reserved bit
returns 0. ``apb_pready`` is always high, so every access takes two
``pclk`` cycles. ``apb_pprot`` is ignored. A write with a byte strobe low
leaves that byte unchanged. As APB4 requires, the address, direction, write
data and strobes must hold their setup-phase values through the access
phase. The block does not check this, but a CMD write is checked, answered
and issued entirely from its setup phase, so a master that changes the data
before the access phase gets the command that it set up, or its rejection.
Writes to other registers are checked in the setup phase and take the
address, strobes and data of the access phase.

========  ============  ======  ===========  ================================================
Offset    Name          Access  Reset        Fields
========  ============  ======  ===========  ================================================
0x000     ID            RO      0x49544402   block identifier, release 1.2 (0x49544401 in release 1.1)
0x004     HWCFG         RO      see fields   [3:0] EQ_TAPS, [15:8] 144 (largest N)
0x008     CMD           WO      0            [1:0] command: 1 LOAD, 2 PASS, 3 PASS with priors
0x00C     STATUS        RO      see fields   [0] BUSY, [1] CORE_BUSY, [2] CORE_RESET, [5:4] RESULT
0x010     IRQ_STATUS    W1C     0            [0] DONE, [1] ABORTED
0x014     IRQ_ENABLE    RW      0            [0] DONE, [1] ABORTED
0x018     LOAD_BEATS    RW      0            [11:0] beats of the next LOAD, 1 to 2,560
0x01C     CW_WINDOWS    RW      144          [7:0] windows N of the next PASS, 1 to 144
0x020     PHASE_INIT    RW      0            [15:0] fraction mu_0, [23:16] pointer P_0
0x024     FREQ_INIT     RW      0            [15:0] f_0, signed
0x028     LOOP_GAIN     RW      0x00000B04   [3:0] KP, [11:8] KI
0x02C     FREQ_LAST     RO      0            [15:0] f after the last step of the last pass, signed
0x030     PASS_CYCLES   RO      0            [15:0] clk cycles of the last pass
0x034     EXT_DAMP      RW      0x5          [2:0] DAMP, extrinsic damping (DAMP + 1)/8, release 1.2
0x100+4j  EQ_A[j]       RW      0            [7:0] reader A tap j, signed, j < EQ_TAPS
0x140+4j  EQ_B[j]       RW      0            [7:0] reader B tap j, signed, j < EQ_TAPS
========  ============  ======  ===========  ================================================

An access to any other address, including a tap ``j >= EQ_TAPS``, returns
``apb_pslverr`` high and changes nothing, and a read of it returns 0. A
write to a read-only register is ignored without an error. A read of CMD
returns 0.

STATUS.BUSY is set when a command is accepted and clears when its result
arrives. PASS_CYCLES counts the ``clk`` cycles from the cycle in which the
core accepts a PASS to the cycle of its last extrinsic beat, both included,
and stops at 0xFFFF. FREQ_LAST and PASS_CYCLES change only when a pass
completes and its result is reported, so a LOAD, an aborted pass, or a pass
whose result ``presetn`` suppressed leaves them unchanged. STATUS.CORE_BUSY and STATUS.CORE_RESET are the core's busy and
in-reset levels as synchronized into ``pclk``. STATUS.RESULT is 0 after
``presetn``, 1 when the last command completed and 2 when it was aborted,
and keeps its value while the next command runs.
``apb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, one
``pclk`` cycle after the register changes.

EXT_DAMP sets the damping of the extrinsic LLRs to ``(DAMP + 1)/8``, from 1/8
to 8/8 (specification, LLRs). Its reset value 5 gives 6/8, with which every
output equals that of release 1.1, which has no EXT_DAMP and answers an
access to 0x034 with ``apb_pslverr``. DAMP is a configuration register like
the others: a pass uses the value taken in the snapshot when the core
accepts its PASS, and a later write cannot change the running pass.

Commands
--------

A write to CMD with ``apb_pstrb[0]`` high issues a command. A write to CMD
with ``apb_pstrb[0]`` low issues nothing and gets no ``apb_pslverr``. Bits
31:2 of CMD are ignored. A command is rejected
with ``apb_pslverr`` when STATUS.BUSY, STATUS.CORE_BUSY or STATUS.CORE_RESET
is set, when the code is 0, when LOAD_BEATS is 0 or more than 2,560 for a
LOAD, or when CW_WINDOWS is 0 or more than 144 for a PASS. A rejected command
changes nothing. An accepted command sets STATUS.BUSY and crosses to ``clk``,
where the core takes its snapshot of the configuration registers when it
accepts the command.

A write to any RW register while STATUS.BUSY or STATUS.CORE_BUSY is set is
rejected with ``apb_pslverr`` and changes nothing, so the snapshot never sees
a configuration write. IRQ_STATUS and IRQ_ENABLE are the exceptions and can be
written at any time.

========  ==================================================================
Command   What the core does
========  ==================================================================
LOAD      takes LOAD_BEATS sample beats and writes them to the sample macros, then completes
PASS      runs one pass of CW_WINDOWS windows without priors, then completes after its last extrinsic beat
PASS 3    as PASS, with priors from the prior stream
========  ==================================================================

On completion STATUS.RESULT becomes 1, STATUS.BUSY clears and
IRQ_STATUS.DONE is set. The core accepts a command 2 to 3 ``pclk`` cycles
after the setup phase of its CMD write, and STATUS and IRQ_STATUS show its
result within 4 ``pclk`` cycles after the last sample beat of a LOAD or the
last extrinsic beat of a pass.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and each must be held
low for at least 3 ``pclk`` cycles. Each is synchronized into both clock
domains. The pass-through bus is unaffected by either.

``rst_n`` alone resets the core: a running LOAD or pass stops, the skid
buffers, FIFOs and the extrinsic stream are emptied, and the loaded length is
set to zero, so a pass before the next LOAD reads only zero samples.
``smp_ready`` and ``pri_ready`` fall one cycle before the core enters reset
and rise only after it has left it, so no beat is taken at the reset edge.
The core enters reset at the first rising edge of ``clk`` at which its
synchronized reset is asserted, and ``ext_valid`` is low from that edge.
Counting the first rising edge of ``clk`` at which ``rst_n`` is sampled low as
edge 1, the readies fall at edge 3 and the core enters reset at edge 4. On
release the core runs from the fourth edge at which ``rst_n`` is high, and
the readies rise no earlier than that edge. While the reset
is seen in ``pclk``, STATUS.CORE_RESET is set and commands are rejected.
Every command still busy when STATUS.CORE_RESET is set, at most 3 ``pclk``
cycles after ``rst_n`` falls, completes with STATUS.RESULT 2 and sets
IRQ_STATUS.ABORTED. One whose result arrived before then completes normally,
and one whose report ``presetn`` dropped is not reported. The registers keep
their values.

STATUS.CORE_RESET stays set for up to 3 ``pclk`` cycles after ``rst_n``
rises, while the release crosses into ``pclk``.

``presetn`` alone resets every ``pclk`` register to its reset value and
clears both halves of the command crossing. A command that has not yet been
accepted by the core is dropped. A LOAD or pass that the core has already
accepted runs to its end, but its result is not reported, and STATUS.CORE_BUSY
shows when it ends. Commands are rejected until it has.

Both resets together reset everything but the pass-through bus.

Meeting requests
----------------

======================================================  ===========================================
Case                                                    Outcome
======================================================  ===========================================
prior beat and the read of the same prior row           the pass waits (advance low) until the row is written, then reads the new row
prior read that would reach an unwritten row            the pass waits, never reads an old row
prior beats written ahead of the pass's reads           taken at one beat a cycle into the row buffer, never more than the pass needs
command or configuration write during a pass            rejected with apb_pslverr, no effect
command write in the cycle the result returns           rejected, because STATUS.BUSY is still set in that cycle
CMD data changed between the setup and access phases    the setup phase's command is checked, answered and issued
push and pop of the extrinsic FIFO in one cycle         both happen, the count is unchanged
ext_ready low in any cycle of a window                  the beat is held, advance falls once the FIFO is nearly full, no LLR is lost or repeated
sample beat and the last beat of a LOAD                 beats past LOAD_BEATS are not taken
rst_n during a crossing of a command                    the command is dropped and reported as aborted
presetn during a crossing of a command                  the command is dropped and not reported
first access after either reset                         served normally, but a command is rejected while STATUS.CORE_RESET is still set
first transfer after presetn                            served when its setup phase is sampled at the first pclk edge at which presetn is high. No transfer may start while presetn is low.
W1C of an IRQ_STATUS bit in the cycle its event occurs  the bit stays set
======================================================  ===========================================
