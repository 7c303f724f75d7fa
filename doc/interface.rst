===============================
Octans interface specification
===============================

Octans is controlled over SPI and loaded through an 8-bit double data rate
load port. This document gives what you see at the ports and registers, fully
enough to verify the chip from them. Every number that a testbench needs is
given here once.

Ports
=====

==============  =====  ===========  ============================================================================
Port            Dir    Clock        Function
==============  =====  ===========  ============================================================================
core_clk        in     (clock)      115 MHz core clock (8.695 ns)
rst_n           in     async        chip reset, active low
spi_sclk        in     (clock)      SPI clock, mode 0, up to 25 MHz, runs only inside a frame
spi_cs_n        in     spi_sclk     frame select, active low
spi_mosi        in     spi_sclk     data in, sampled on the rising edge, valid 16 ns after the falling edge
spi_miso        out    spi_sclk     data out, launched on the falling edge
done            out    load_clk     run finished
irq             out    load_clk     interrupt, level
load_clk        in     (clock)      forwarded 50 MHz load clock, free running while powered
load_data[7:0]  in     load_clk     load byte, one on each edge
load_valid      in     load_clk     byte valid, sampled on each edge
load_last       in     load_clk     last word of a packet, sampled on each edge
load_ready      out    load_clk     the chip can take words
test_mode       in     static       0 in function; 1 selects the scan clocks and reset bypass
scan_en         in     static       scan shift enable
scan_in[3:0]    in     core_clk     scan chain inputs (test mode)
scan_out[3:0]   out    core_clk     scan chain outputs (test mode)
==============  =====  ===========  ============================================================================

In function ``test_mode`` and ``scan_en`` must be held at 0, and ``scan_out``
is held at 0 by a gate with ``test_mode`` before each pad.

Input timing about each clock edge is 1.0 ns minimum and 4.5 ns maximum for
the load inputs, and 16 ns maximum for ``spi_cs_n`` and ``spi_mosi`` after the
falling ``spi_sclk`` edge. ``load_ready``, ``done`` and ``irq`` have an output delay of 9 ns on the
rising ``load_clk`` edge (valid 11 ns after it), and ``spi_miso`` 8 ns before
the rising ``spi_sclk`` edge.

SPI frames
==========

A frame starts when ``spi_cs_n`` falls and ends when it rises. Bits are sent
most significant first. The first byte is the command: bit 7 is 1 for a write
and 0 for a read, and bits 6:0 are the register address.

* A write sends 32 data bits after the command, 40 clocks in all. The write is
  performed after the 40th rising edge. A frame that ends earlier writes
  nothing, and clocks after the 40th are ignored.
* A read sends 8 turnaround clocks after the command, then 32 data bits on
  ``spi_miso``, 48 clocks in all. The register is read once, when the 8th
  command bit has been sampled, and the first data bit is launched on the
  falling edge after the 16th rising edge. ``spi_miso`` is 0 outside the data
  bits.

``spi_cs_n`` must stay high for at least 100 ns between frames. The core
completes every register access within 16 core cycles of its request, which
the turnaround of 8 clocks covers at any SPI clock up to 25 MHz. The address,
data and request of a write are held in registers that the end of a frame
does not clear, so the write completes even when ``spi_cs_n`` rises right
after the last bit. Back-to-back frames are therefore allowed without any gap
beyond the 100 ns.

Registers
=========

Every register is 32 bits wide. Unlisted bits read as 0 and are ignored on
writes. Reads of unlisted addresses return 0.

=======  ==================  ==========  ========================================================================================================
Address  Name                Access      Fields
=======  ==================  ==========  ========================================================================================================
0x00     ID                  R           0x4F43_0001
0x01     COMMAND             W, reads 0  0 START, 1 HALT, 2 SOFT_RESET, 3 CLEAR_STATE, 4 BIST_START, 5 CLEAR_IRQ
0x02     STATUS              R           see below
0x03     CONFIG              RW          9:0 problem size ``n``; 23:16 bank enable (bit ``b`` for bank ``b``)
0x04     KNEE                RW          22:0 knee ``K``
0x05     SEED                RW          31:0 random seed
0x06     IRQ_ENABLE          RW          0 run finished, 1 BIST finished, 2 packet error (from release 1.4)
0x08     CANDIDATES          R           candidates issued since the last start
0x09     ACCEPTS             R           candidates accepted and committed since the last start
0x0A     RUN_CYCLES          R           core cycles with RUNNING set since the last start
0x0B     SIGNATURE           R           flip signature since the last start
0x0C     POSITION            R           8:0 next variable, 19:16 schedule entry, 30:20 sweep within the entry (see below)
0x10+j   SCHEDULE[j]         RW          15:0 mantissa ``Tm``, 20:16 exponent ``Tx``, 31:21 sweep count, for j = 0..15
0x20     STATE_POINTER       RW          3:0 state word for STATE_DATA
0x21     STATE_DATA          R           ``x[32p+31:32p]`` for pointer ``p``; the pointer then increments, wrapping at 16
0x22     CONSTRAINT_POINTER  RW          10:8 bank, 7:0 index for CONSTRAINT_DATA
0x23     CONSTRAINT_DATA     R           the constraint word; the index then increments, and after 255 the bank, wrapping from bank 7 to bank 0
0x30     BIST_RESULT         R           10:0 fail flag of each SRAM, 16 busy, 17 finished, 18 passed
=======  ==================  ==========  ========================================================================================================

STATUS bits are 0 RUNNING (issuing candidates), 1 DRAINING, 2 DONE, 3 IRQ (a
source pending and enabled, as driven to ``irq``), 4 BIST_BUSY, 5 LOADER_BUSY
(a packet open from its header to its last word, or a word waiting in the
FIFO; the loader is idle when it is clear), 6 FIFO_EMPTY (no word waiting),
8 COMMAND_REFUSED, 9 ACCESS_REFUSED, 10 PACKET_ERROR and 11 ACCESS_DROPPED.
Bits 8 to 11 are sticky and are cleared by CLEAR_IRQ. Bits 8 to 10 are also
cleared by a soft reset. ACCESS_DROPPED is
cleared only by CLEAR_IRQ and the chip reset, so that it survives the soft
reset that caused it (see Resets).

The BIST fail flags are bits 0 to 2 for the membership memories M0 to M2 and
bit ``3 + b`` for bank ``b``.

Commands
--------

The annealer is halted when neither RUNNING nor DRAINING is set.

* START is taken only while the annealer is halted, BIST is idle, the loader
  is idle with the FIFO empty, and ``16 <= n <= 512``. It clears DONE and the
  counters and the signature, sets the schedule to entry 0 and variable 0,
  loads the random generator from SEED (0 is taken as 1) and sets RUNNING.
  A START that is not taken sets COMMAND_REFUSED and changes nothing. If
  entry 0 has a sweep count of 0, a START that is taken issues no candidate
  and sets DONE at once without setting RUNNING.
* HALT while running stops issue. DRAINING is set until every issued
  candidate has committed (nine cycles), then DONE is set. HALT while halted
  does nothing.
* At the end of the schedule the run halts as for HALT, then sets DONE.
* SOFT_RESET resets the core and load domains (see Resets).
* CLEAR_STATE sets every ``x[i]`` to 0. It is refused while running or
  draining.
* BIST_START is taken only while the annealer is halted, BIST is idle and the
  loader is idle. It is refused otherwise.
* CLEAR_IRQ clears the interrupt sources and the sticky STATUS bits.
* SOFT_RESET ignores every other bit written with it. Other bits set together
  act in the order HALT, CLEAR_IRQ, CLEAR_STATE, START, BIST_START.

Writes to CONFIG, KNEE, SEED and SCHEDULE while running or draining are
ignored and set ACCESS_REFUSED. A read of CONSTRAINT_DATA while running,
draining or in BIST returns 0, leaves the pointer unchanged and sets
ACCESS_REFUSED. STATE_DATA can be read at any time, and while halted it is
the final state.

After a halt, POSITION gives the first candidate not issued. After the end of
the schedule it gives variable 0 and sweep 0 of the entry after the last one
run, which wraps to entry 0 after all sixteen entries.

The signature starts at 0 and, for each committed flip of variable ``i`` to
the value ``v``, becomes ``rotl(signature, 5) ^ (v << 9 | i)`` in 32 bits.
It lets a testbench check every accepted flip and their order from the ports.

``done`` follows DONE. ``irq`` is asserted while a source is pending and
enabled: the run-finished source is set when DONE rises, and the
BIST-finished source when BIST finishes. From release 1.4, IRQ_ENABLE bit 2
enables a third source, the packet error, and ``irq`` is then also asserted
while STATUS.PACKET_ERROR is set. CLEAR_IRQ clears it with the sticky bit.
``done`` and ``irq`` are driven from ``load_clk`` registers, up to three
``load_clk`` cycles after the core sets them.

IRQ_ENABLE reads back the bits written. The chip reset and the soft reset
clear all three bits. In releases before 1.4, bit 2 reads as 0 and is
ignored on writes. Releases 1.4 and 1.5 make bit 2 and its source in the
metal layers of the release 1.3 base (ECO 1), and from release 2.0 they are
part of the RTL. The bit behaves the same at the ports in every release that
has it.

Load port
=========

Each ``load_clk`` cycle carries one 16-bit word: bits 7:0 are captured on the
rising edge and bits 15:8 on the following falling edge. A word is taken when
``load_valid`` is high at both of its edges. ``load_last`` is taken with bits
15:8 and marks the last word of a packet.

``load_ready`` is low while the load or core domain is in reset, while the
annealer runs or drains, and while the FIFO has fewer than 6 free words.
After a rising edge at which the controller sees ``load_ready`` low, it may
finish the word in progress and send at most two more words. Words beyond that
may be lost.

Packets
-------

A packet is a header word followed by its payload. Bits 15:12 of the header
give the type.

=====  =====================  ==================================================================
Type   Header fields          Payload
=====  =====================  ==================================================================
1      8:0 first variable     membership records, 12 words each: M0 bits 15:0, 31:16, 47:32,
                              63:48, then M1 and M2 alike. Record ``r`` goes to variable
                              ``first + r`` (wrapping at 511) and is written after its 12th word.
2      10:8 bank, 7:0 index   constraint words, 2 words each (bits 15:0, then 31:16). The index
                              increments, and after 255 the bank, wrapping from bank 7 to bank 0.
3      4:0 first word         state words of 16 bits. Word ``w`` holds ``x[16w+15:16w]``; the
                              word index increments, wrapping at 31.
=====  =====================  ==================================================================

The loader takes packets only while the annealer is halted and BIST is idle.
Words that arrive while it runs or drains, or while BIST is busy, wait in the
FIFO. Other header bits are ignored. A packet of another type, a header with
``load_last`` set, or a packet that ends inside a record sets PACKET_ERROR,
and the partial record is dropped. A record or word for a bank that this build
does not have is dropped.

Requests that meet
==================

* A loader write and a CONSTRAINT_DATA readout of one bank: the host access
  path performs one at a time. Their order is free, and the readout returns a
  whole word, old or new.
* An SPI write during a run: see Commands. Configuration writes are ignored
  and flagged; COMMAND is taken as specified.
* A commit and a read of one constraint by a later candidate: see the
  specification, Pipeline.
* A soft reset during a load transfer: the load port stops taking words
  before the core enters reset, and every word taken before that is loaded,
  also while it waits behind a run or BIST. A packet whose last word was
  taken is therefore loaded in full. Only the packet in progress, whose last
  word was not taken, is dropped with the reset, and the controller must
  restart it. ``load_ready`` is low until both domains are out of reset.
* An SPI access during a soft reset: it is not performed, and ACCESS_DROPPED
  is set (see Resets).
* A soft reset during a run: the run stops issue, and the candidates already
  issued commit before the reset. DONE is not set. SRAM contents that were
  written stay.
* A soft reset during BIST: BIST stops after the access in progress without
  finishing, so the BIST-finished source is not set. The SRAMs keep the
  patterns written so far.

Resets
======

============  ==================  ==============================================  ==============
Reset         Source              Clears                                          Minimum length
============  ==================  ==============================================  ==============
chip          ``rst_n`` low       every register in all three domains             200 ns
soft          COMMAND.SOFT_RESET  core domain, load domain (capture, FIFO write   applied by the
                                  side, status outputs)                           chip: 16 cycles
SPI frame     ``spi_cs_n`` high   SPI bit counter and shift registers             100 ns
============  ==================  ==============================================  ==============

``rst_n`` is asserted asynchronously and released through a synchronizer in
the core and load domains, so each domain leaves reset within three cycles of
its clock after ``rst_n`` rises. The first SPI frame may start 200 ns after
``rst_n`` rises. ``load_ready`` rises only when both the load and core
domains are out of reset. SRAM contents are not cleared by any reset.

A soft reset runs in five steps, timed by the core domain:

1. The load port stops. ``load_ready`` falls, and the load port takes no
   further word, within 200 ns of the 40th rising ``spi_sclk`` edge of the
   frame that carries SOFT_RESET.
2. The core drains. A run stops issue and its issued candidates commit (nine
   cycles), and BIST stops after the access in progress. The loader then
   takes every word that the load port took, until the FIFO is empty. A
   packet that is still open waits for words that will not come.
3. When the load port is stopped and the FIFO is empty, the core and load
   domains enter reset. The core domain is held in reset for 16 core cycles,
   and the load domain is in reset for part of that time, so the two FIFO
   pointers restart together. The open packet is dropped, and the state
   ``x`` is cleared with the core domain.
4. The core domain is released.
5. The load domain is released after the core domain, within three
   ``load_clk`` cycles, and only then can ``load_ready`` rise.

The sequence ends, with ``load_ready`` free to rise, within 1 us of that
edge. The next SPI frame may start 1 us after the frame that carries the
command ends.

An SPI access whose request reaches the core side while the core domain is in
reset, or before the core domain is released in step 4, is not performed. A
read then returns 0. Every such access sets ACCESS_DROPPED in STATUS, which
only CLEAR_IRQ and the chip reset clear, so a controller that breaks the
1 us rule can see that an access was lost. No access is performed twice.

The SPI frame logic is held in reset while ``rst_n`` is low or ``spi_cs_n`` is
high, and leaves it when ``spi_cs_n`` falls. The write request, address and
data registers are cleared only by ``rst_n``.

No port accepts a transfer while the logic behind it is in reset: ``load_ready``
is low, and an SPI access that meets the reset is dropped and flagged as
above.

There is no reset of the load domain alone.

Scan test
=========

The chip has four scan chains of about 1,490 flops each, which run from
``scan_in[k]`` to ``scan_out[k]``. Every flop of the core, load and SPI
domains is on a chain, and a lock-up latch is placed where a chain changes
domain. In test mode the core, load and SPI domains are all clocked from
``core_clk``, and each reset synchronizer passes ``rst_n`` straight through.

You must hold these inputs through a scan test:

============================================  =========  =====================================
Input                                         Value      Reason
============================================  =========  =====================================
``test_mode``                                 1          selects the test clocks and resets
``rst_n``                                     1          keeps every register out of reset
``spi_sclk``, ``load_clk``                    0          not selected by the test clock muxes
``spi_cs_n``                                  1          no SPI frame
``spi_mosi``, ``load_data``, ``load_valid``,  0          functional data, ignored in shift
``load_last``
============================================  =========  =====================================

A shift is done with ``scan_en`` at 1. The tester changes ``scan_in[3:0]``
0 ns to 10 ns after each rising edge of ``core_clk`` and samples
``scan_out[3:0]`` before the next rising edge, at a period of 40 ns. The
first bit out of a chain is the bit held by its last flop. Chain lengths and
order are written by the layout flow to its scan chain report.

A capture is exactly one ``core_clk`` pulse at the 40 ns test period with
``scan_en`` at 0 and the held inputs unchanged. Every flop then takes its
functional data. From release 2.0 every clock gate follows its functional
enable, so a gate passes the capture pulse only when the shifted pattern sets
its enable (the always-on gate's is tied high). In releases up to 1.5 the
always-on, host, run and BIST controller clock gates are held open by
``test_mode``, and every other clock gate follows its functional enable. The
registers on the inverted clock (``spi_miso`` launch and the load port's
falling-edge bytes) capture on the falling edge of that pulse, the others on
its rising edge. A pattern runs as follows:

1. Shift the pattern in with ``scan_en`` at 1.
2. After the last shift edge, drive ``scan_en`` to 0 while ``core_clk`` is low,
   0 ns to 10 ns after its falling edge.
3. Apply the capture pulse.
4. Drive ``scan_en`` back to 1 while ``core_clk`` is low, 0 ns to 10 ns after
   the falling edge of the capture pulse.
5. Shift the response out, and the next pattern in.

``scan_en`` changes only in that window, so that it settles before the next
rising edge and does not change under the registers on the inverted clock.
Both test modes are timed with these budgets (see the constraint guide).

Memory BIST
===========

BIST_START runs a March C- test on the eleven SRAMs at the core clock:
up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0),
with all-zero and all-one words. The membership memories and banks are tested
together through their BIST ports, a bank writing through port B and reading
through port A. BIST_BUSY is set while it runs (about 5,200 cycles), then
BIST_RESULT shows the flags. BIST overwrites every SRAM, so the problem must
be loaded again after it.
