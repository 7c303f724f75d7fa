===========================
Octans design specification
===========================

Octans is a standalone annealing chip for knapsack and scheduling problems.
It holds a problem of up to 512 binary variables and 2,048 inequality
constraints, evaluates one trial flip in every 115 MHz core cycle, and commits
every accepted flip without a stall. The chip is one flat level, ``octans``,
made of the pad ring, the core logic ``octans_core``, eleven SRAM macros and
about 31,000 standard cells in IHP SG13G2.

This document is the specification. It refines the Octans annealer
implementation plan and follows the Octans-CPA requirements. The ports,
registers, packet formats and resets are specified in the interface
specification (``doc/interface.rst``), and the review findings are kept in the
design review table.

Problem and number formats
==========================

A problem has ``n`` binary variables ``x[i]`` (16 <= n <= 512) and up to 256
constraints in each of ``NUM_BANKS`` banks (8 in this build). A smaller problem
is padded by the host with variables that have no memberships and zero cost.

===================  =========  ==========================================================
Quantity             Format     Meaning
===================  =========  ==========================================================
index ``k``          8 bits     constraint number within its bank
coefficient ``a``    12 bits    signed; ``a = 0`` means no membership in that bank
cost ``c``           16 bits    signed linear cost of setting the variable
excess ``e``         24 bits    signed, the constraint's sum minus its bound
weight ``w``         8 bits     unsigned penalty weight
knee ``K``           23 bits    unsigned, global
===================  =========  ==========================================================

Each variable has at most one membership in each bank. The host loads each
initial excess with a magnitude of at most 2^23 - 2^20 - 1, and the excesses
must correspond to the loaded state. A constraint has at most 512 members with
``|a| <= 2048``, so no sequence of commits takes an excess past 2^23 - 1.

The penalty of a constraint is ``w * f(e)`` with

* ``f(e) = 0`` for ``e <= 0``,
* ``f(e) = e`` for ``0 < e <= K``,
* ``f(e) = K + 4 * (e - K)`` for ``e > K``.

A flip of variable ``i`` changes ``x[i]`` by ``d = +1`` when ``x[i] = 0`` and
by ``d = -1`` when ``x[i] = 1``. Its energy change is

``dE = d * c[i] + sum over banks b of w_b * (f(e_b + d * a_b) - f(e_b))``

where ``e_b`` is the excess that the candidate sees (see the lag below). The
lane difference ``df = f(e + d*a) - f(e)`` lies within +/-8192 and is held in
15 signed bits (it reaches +8192 with ``a = -2048`` and ``d = -1``). A lane's
change ``w * df`` fits 22 signed bits, and ``dE`` fits 26 signed bits (its
largest value is 8 * 255 * 8192 + 32768 = 16,744,448). No lane computes an
absolute penalty: ``f`` is evaluated on both excesses in 27-bit arithmetic and
only the difference is kept.

Memory contents
---------------

A variable's record is 192 bits, held at address ``i`` of the three membership
memories. The fields are split so that the memory holding banks 5 to 7 alone is
deselected when those banks are unused, as at half load.

==========  ===========  ======================================
Memory      Bits         Field
==========  ===========  ======================================
M0          19:0         bank 0 membership
M0          39:20        bank 1 membership
M0          59:40        bank 2 membership
M1          19:0         bank 3 membership
M1          39:20        bank 4 membership
M1          55:40        cost ``c``
M2          19:0         bank 5 membership
M2          39:20        bank 6 membership
M2          59:40        bank 7 membership
==========  ===========  ======================================

A membership field holds the index in bits 7:0 and the coefficient in bits
19:8. Unlisted bits are written as zero and ignored. A constraint word in its
bank holds the excess in bits 31:8 and the weight in bits 7:0.

Annealing run
=============

A run sweeps the variables ``0, 1, ..., n-1`` in order, one candidate per
cycle, and repeats the sweep as the temperature schedule asks. The schedule has
16 entries. Entry ``j`` gives a temperature (mantissa ``Tm``, 16 bits, and
exponent ``Tx``, 5 bits) and a sweep count ``S`` (11 bits). The run executes
``S_0`` sweeps at entry 0, then ``S_1`` at entry 1, and so on, and ends after
entry 15 or at the first entry whose sweep count is zero. A candidate uses the
temperature of the entry current when it issues.

A start command resets the schedule position to entry 0, the next variable to
0, and loads the random generator from the seed register (a zero seed is
replaced by 1). A halt command stops issue. Every candidate already issued
finishes and commits, which takes at most nine cycles. At the end of the
schedule the run halts in the same way and then sets ``done``.

Accept rule
-----------

Each candidate draws 8 random bits ``r`` from a 32-bit xorshift generator. The
generator steps once for every issued candidate:

::

   s = s ^ (s << 13)
   s = s ^ (s >> 17)
   s = s ^ (s << 5)
   r = s[31:24]

``L(r)`` is ``-ln((r + 0.5) / 256)`` in unsigned fixed point with 12 fraction
bits, rounded to nearest (``L(0) = 25,552`` and ``L(255) = 8``). Because the
table leaves out ``u = 1``, no entry is zero. The threshold is

``threshold = min((Tm * L(r) * 2^Tx) >> 12, 2^25 - 1)``

and the candidate is accepted when ``dE <= threshold``. A zero mantissa gives a
greedy run that accepts only ``dE <= 0``. The largest mantissa and an exponent
of 20 give a threshold of at least 2^25 - 1 for every ``r``, which is above the
largest ``dE``, so every candidate is accepted (the full-load workload).

Pipeline
========

One candidate enters per cycle. The issue-to-commit latency is nine cycles.

=====  ====================  =================================================================
Stage  Name                  Work
=====  ====================  =================================================================
S0     issue                 select ``i``, read ``x[i]``, drive the membership address, step the random generator
S1     membership read       SRAM access; the read data is registered at the SRAM pins
S2     bank address          index and coefficient reach the lanes; bank port A address driven; ``d*a`` formed; S2/S8 index compare
S3     bank read             SRAM access; the constraint word is registered through the forward muxes
S4     penalty               ``e + d*a``, both segment evaluations, ``df``
S5     weight                ``w * df``
S6     sum                   eight lane changes and ``d*c`` summed; unused banks add zero
S7     accept                compare ``dE`` with the threshold; new excess prepared
S8     commit                port B write of the new excess, state flip, broadcast to the lanes
=====  ====================  =================================================================

A lane takes part in a candidate only when the candidate is valid, the bank
is enabled and the candidate's coefficient in that bank is nonzero. Such a
candidate is called a member of the lane. Only a member reads the bank,
matches an index, broadcasts or writes. A non-member contributes zero, and
its lane asserts no chip select. The index field of a non-member may hold any
value. A disabled bank adds nothing and writes nothing, even where a record
holds a nonzero coefficient for it, and the bank enable must not change while
the annealer runs or drains.

Commit and forwarding
---------------------

Every stage from S3 on carries the whole constraint word, excess and weight,
with the index and ``d*a``. In S8 a member whose candidate is accepted writes
its new excess ``e + d*a`` and its weight through port B at the end of the
cycle, and broadcasts the new excess and its index to the other stages of its
lane. A member in stage S3 to S7 whose index equals a broadcasting member's
index takes the broadcast excess as follows.

* S3: the broadcast excess replaces the word read from the SRAM (the read came
  one edge before the write). The penalty then uses it.
* S4 to S6: the broadcast replaces only the carried excess. The penalty change
  already formed is kept.
* S7: the broadcast replaces the carried excess, and the new excess is formed
  from it.

The SRAM defines no result when port A reads and port B writes one address at
the same edge, which happens when the member in S2 has the index of the member
in S8. The lane compares the two indexes in S2, from registers. On a match it
leaves port A deselected and takes the whole word from the S8 member: the new
excess if that member commits and its carried excess if not, with its weight.

A candidate's penalty change therefore sees every commit of candidates issued
five or more cycles before it and none of the four just before it, and every
commit writes the exact excess. The reference model implements exactly this
lag. Because ``n >= 16``, no variable is in flight twice, so ``x[i]`` read at
issue is exact.

While the annealer is halted, the host side reads constraint words through
port A and the loader writes them through port B. Both go through one host
access path that performs at most one access per cycle, so a readout and a
load write never meet on one edge. Their order is free, and a readout returns
a whole word, old or new.

Sizes and estimates
===================

The cell estimates of the requirements are: lanes 16,000, accept 2,500,
forwarding 2,200, state and sequencer 2,200, adder tree 1,200, host side
2,500, memory BIST 1,500 and control 2,900, about 31,000 in all. The measured
counts by unit are kept in the run records.

Clocks, resets and modes
========================

=========  ==========  ===========  ===============================================
Clock      Port        Period       Domain
=========  ==========  ===========  ===============================================
core_clk   core_clk    8.695 ns     annealer, registers, loader, FIFO read side, BIST
load_clk   load_clk    20 ns        DDR capture, FIFO write side, done and irq pins
spi_clk    spi_sclk    40 ns        SPI frame logic
=========  ==========  ===========  ===============================================

The three clocks are asynchronous to each other. Every crossing goes through a
synchronizer wrapper, the Gray-coded load FIFO or a request and acknowledge
handshake. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.
Setup is met at slow_1p08V_125C and hold at the slow and fast corners, with 5%
on-chip variation.

=======  ==============================================  ===============================================
Mode     Clocks                                          Held by case analysis
=======  ==============================================  ===============================================
func     as above                                        test_mode = 0, scan_en = 0, SRAM BIST_EN = 0
bist     as above                                        test_mode = 0, scan_en = 0, SRAM BIST_EN = 1
shift    core_clk 40 ns, also clocking the load and SPI  test_mode = 1, scan_en timed in its window
         domains through the test clock muxes
capture  as shift                                        test_mode = 1, scan_en = 0
=======  ==============================================  ===============================================

Power and test
==============

The part idles between jobs, so idle power counts as much as full-load power.
From release 1.2 on, the specification's targets are idle standard-cell power
at most 6% of full load and half-load core power at most 65%, both measured by
the own power check on the bench's three workloads at the typical corner on the
routed layout. At idle ``core_clk`` reaches only the always-on registers below.

Every register of the core domain sits one clock gate below the end of the
trunk, and the gates open for what their units do:

==================  ==============================================  ===========================================================
Gate                Registers                                       Open
==================  ==============================================  ===========================================================
always-on           reset control, the core side of the SPI slave,  always (its enable is tied high)
                    the load FIFO's write pointer synchronizer,
                    the clock control
host                register file and run control, loader, load     a register access, a load word or packet, a run or drain,
                    FIFO read pointer                               a constraint readout, BIST
run                 sequencer, adder tree, accept unit              a register access, a load word or packet, a run or drain
BIST controller     the BIST controller                             a register access, BIST
lane (eight)        one lane and its bank SRAM                      the bank in use while the annealer runs or drains, a
                                                                    loader or readout access to the bank
membership          the three membership SRAMs                      a run, or a record written by the loader
BIST clock (11)     one SRAM's BIST port                            BIST on that SRAM
==================  ==============================================  ===========================================================

The registers that must see ``core_clk`` at idle are those that notice work
arriving while everything else is stopped: the request synchronizer and
access registers of the SPI slave (a register access from the host), the
write pointer synchronizer of the load FIFO (a load word), the reset
synchronizers and the soft reset sequence, and the clock control itself. The
register file, the loader, the run state and the DONE and interrupt levels
change only in answer to one of those events, so they sit behind the host
gate. The DONE and interrupt pins are driven from the load domain, whose
synchronizers and tree run as before.

The clock control registers the enables of the host, run and BIST controller
gates on the always-on clock, so each enable settles a cycle ahead of the edge
that it passes and cannot glitch. The lane, membership and BIST clock gates
keep their enables from their units, as before, and those units run behind
the host, run and BIST controller gates whenever they drive one. A register
access opens the gates through the SPI slave's new-request strobe, which is
high for the one cycle in which the synchronized request toggle differs from
the last toggle seen. The slave registers the request and the enables
register the strobe at the same edge, so the gates pass the next edge, on
which the register file acts on the request, and SPI read latency is unchanged.
A load word opens the host gate while the FIFO holds a word or the loader is
within a packet, and the loader takes the first word one cycle later than
before, which the FIFO absorbs. A run counts as activity from START until its
drain ends and DONE is set. Every gate stays open for eight edges after the
last activity that it serves, so the units behind it settle before it closes
(the read strobe, the soft reset pulse, the interrupt level one edge after its
source, the last commit one edge after the drain). Every register takes its
reset asynchronously, and the enables reset open with their count loaded, so
after a reset every gate passes eight edges and then closes.

On the release 1.1 layout at the slow corner, the trunk reached the gates at
the hub 2.6 ns after the ``core_clk`` port and the registers 3.4 to 4.1 ns
after it, so an enable launched from an always-on register has the period
less about 1.5 ns of clock offset to reach its gate.

The release 1.1 layout shows where the idle power went. Its idle window drew
6.86 mW of standard-cell power, 12.0% of the 56.96 mW at full load. The rest
and accept branches, which had no root-level gate, drew 5.47 mW of it with
their registers' clock pins, the trunk and hub 0.48 mW and the load domain's
tree and registers 0.74 mW. The host and run gates stop the first of these,
and the always-on branch adds a few tenths of a milliwatt, so idle power was
expected near 3% of full load against the 6% target. The figures of each
release stand in its power records.

An SRAM's chip select is asserted only for a real access, so none is asserted
at idle and none on an unused bank at half load. The kit's clock gates are
marked dont_use, so the clock gate wrapper instantiates them. The
falling-edge registers of the DDR capture and of ``spi_miso`` are rising-edge
flops on an inverted clock.

In test mode every clock gate is forced open by ``scan_en`` from release 2.0
(up to release 1.5 the always-on, host, run and BIST controller gates are
forced open by ``test_mode`` instead). The always-on clock drives the test
clock muxes, the reset synchronizers are bypassed, and ``core_clk`` clocks
all three domains. Scan flops replace every flop after the floorplan, and four
chains of balanced length are stitched by location, with a lock-up latch where
a chain crosses clock domains. ``scan_en`` reaches about 6,500 scan enable
and test enable pins through a buffer tree that the layout flow draws at
detailed placement.

Memory BIST runs a March C- test on all eleven SRAMs at 115 MHz through their
BIST ports, with a comparator beside each SRAM. It is started and read over
SPI. The SRAM allows no access in the cycle before or after its ``BIST_EN``
changes, so the entry and exit sequences leave those cycles idle.

Floorplan
=========

The die is a square of 2,680 um, frozen at RTL freeze as the outline of the
specification's limits (2,670 um to 2,690 um). It was derived for 52%
utilization, counting the standard cells and the SRAMs over the core area
less the keep-out, from the areas of the release layout of the first 2,640 um
die:

======================================  ===========
Item                                    Area
======================================  ===========
3 membership SRAMs, 784.48 x 191.34 um  450,300 um2
8 bank SRAMs, 702.83 x 136.97 um        770,100 um2
standard cells after routing            746,800 um2
keep-out, 250 um square                 62,500 um2
======================================  ===========

With those figures the core less the keep-out must hold (450,300 + 770,100 +
746,800) / 0.52 = 3.78 mm2, so the core is about 1.96 mm square. Each side
of the die holds 140 um of clearance, 180 um of pads and 38.5 um for the core
ring between the pads and the rows, so the core is 1,962.7 x 1,961.8 um on
the site and row grid. Routed cells and SRAMs then fill 51.98% of the core
less the keep-out in release 1.0 (``runs/release_1_0.rst``), and ``make
check-utilization-routed`` holds each routed layout to 52% within half a
point.

Against the first die the core gained about 40 um in each direction. The
width all goes to the spine, since the east bank column sits on the core
edge and the west column beside the west strip. The height goes to the two
lane channels (318 um instead of 300 um each), where the routes to the spine
start.

The SRAM signal pins all lie on the macros' bottom edge on Metal2, so every
macro faces its logic. The membership memories M0 and M1 sit at the north edge
with their pins down, above the SPI and control logic, and M2 sits at the
south with its pins up, above the loader and BIST. The banks form two columns
of four. Within a column the banks pair face to face (bank 0 pins down, bank 1
pins up, and so on), so that two lanes share a channel of 318 um between
their SRAMs and form their pair sum there. The spine between the columns is
about 390 um wide between the halos and holds the sequencer, the state, the
final sum and the accept unit, so the decision reaches every lane within
about 1 mm. Macros keep a halo of 30 um.

Every wire from a lane channel to the spine turns down beside the lower bank
of its pair, so global placement allows at most 25% cell density in a strip
120 um wide beside each such bank, from its lower halo to 60 um above its top
edge. Without it the vertical layers overflowed there by 110 tracks at global
route on the first die.

Two strips of standard cells, 80 um wide, run along the west and north core
edges. The west strip holds the load capture, the FIFO write side and the
status outputs beside the load pads, which are grouped around ``load_clk``.
The north strip holds the reset control, and the SPI slave stays over its
own pads, since ``spi_cs_n`` also releases its frame reset before the first
``spi_sclk`` edge.

The south-east corner of the core, 250 um square, is empty on every layer for
the temperature sensor and process monitor of the next revision. It carries
placement and routing blockages on all layers, no grid straps and no fill.

Pads
====

Every signal port has one pad, ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut16mA`` for outputs. Six VDD and six VSS pads feed the core
grid, two of each on the north and south edges and one of each on the east
and west, and one IOVDD and one IOVSS pad on each edge feed the ring. The
pads stand in the order of the Octans annealer implementation plan (Ports and
pads), with the last south supply pair next to the keep-out.

Power grid
==========

The core grid has a ring on TopMetal1 and TopMetal2 that follows the notch of
the keep-out, TopMetal1 and TopMetal2 straps across the core (2.2 um wide at a
75.6 um pitch) that stop at the keep-out, Metal1 rails tied to TopMetal1 by
via stacks, and Metal5 straps over every SRAM (2 um at a 20 um pitch) down to
its Metal4 supply pins. The supply pads join the ring by stubs. No supply
via of the grid lies in a pad's own rail, whose TopMetal1 and TopMetal2
shapes the pad joins with TopVia2 cuts of its own. Static IR drop
must stay within 1.6% at the full-load workload's power, which is 2% at 1.25
times that power, because static drop scales with current. Signals route on
Metal2 to Metal5.

Clock trees
===========

``core_clk`` enters at the middle of the north edge and runs as a trunk of
strong buffers to a hub in the middle of the spine. Every root-level gate
branches off the hub: the eight lane gates, the membership, always-on, host,
run and BIST controller gates side by side at the hub, and from release 2.0
the eleven BIST clock gates beside them (up to release 1.5 these stand beside
their SRAMs). The tree builder balances the registers below them,
delaying the shallow branches ahead of their gates. The lanes and the accept unit, which
exchange the accept loop's signals, are thus each one gate below the trunk, as
are the loader and the bank SRAMs that it reads. The accept unit's registers
get their own branch below the run gate. The tree builder would move each gate
towards its registers, so the flow holds the gates where they are placed. The
tree below each gate is built by the tree builder with at most eight loads per
buffer (the kit's fanout limit). ``load_clk`` has a short local tree in the
west strip beside its pads, and ``spi_clk`` a tree near the SPI pads. In
shift the load and SPI domains take ``core_clk`` from the always-on gate
through their test clock muxes, over a spur of strong buffers of their own,
and the SPI test clock mux stands at the end of the SPI strip nearest the hub,
so that this spur, which toggles at idle, stays short. The flow takes the tree
builder's single-load delay chains out ahead of the SRAM-only gates, the
always-on gate and the load domain's leaf buffers, and from the always-on
branch itself, which is the branch that runs at idle. After
the tree the mode constraints are read again, so that the port budgets count
from the clock arrivals, and hold is repaired at the slow and fast corners
in every mode with a margin of 0.05 ns, into the SRAMs as at every other
endpoint. The global route and ECO stages repair hold to the same margin.

Spare cells
===========

From release 1.3 the base layout carries spare cells, so that a fix can be
made in the metal and via layers alone once the base layers are made. The
spares must serve a fix of one register and up to about ten gates within
about 100 um of any standard cell, which is the size of the first such change
(a third interrupt source, release 1.4) and of the usual late fix of a control
register or a decode.

A group holds the kinds that such a fix needs, taken from the design's own
cell use, and two ties:

==============  =====================  =====  =================================
Kind            Cell                   Count  Inputs tied
==============  =====================  =====  =================================
register        ``sg13g2_sdfrbpq_1``   1      RESET_B high, the others low
NAND            ``sg13g2_nand2_1``     1      high
NOR             ``sg13g2_nor2_1``      1      low
AND-OR-invert   ``sg13g2_a21oi_1``     1      high
multiplexer     ``sg13g2_mux2_1``      1      A1 high, A0 and S low
inverter        ``sg13g2_inv_1``       1      high
tie high        ``sg13g2_tiehi``       1
tie low         ``sg13g2_tielo``       1
==============  =====================  =====  =================================

The register is the design's own scan flop with an asynchronous reset, so a
new register resets like its neighbours. The AND-OR-invert gate also serves
as a NOR or a NAND with one input left on its tie, the multiplexer holds a
register's value under an enable, and a buffer is an inverter pair. Each tie
drives at most eight pins, the kit's fanout limit, so the 16 tied pins of a
group need the two ties and no more gates fit on them. A third tie for more
gates would cost 7.3 um2 a group, and the utilization band leaves no room for
it (see below). A group is 16.8 um wide and two rows high, 125 um2 of cells. A
fix of ten gates takes cells from the two or three nearest groups.

The groups are placed by the flow after global placement, once the repairs of
that stage have placed their buffers, and before detailed placement. A greedy
cover takes group centres on the rows until every cell, and every row site
within 30 um of a cell, lies within 96 um of a centre, and the cells of the
register file, the loader and the SPI slave within 80 um, so that the host
logic, where most late fixes fall, has its groups closer together. Each group
then goes to the least crowded place within 20 um of its centre that lies on
rows and clear of the keep-out and of other groups. The cover follows the
cells, so the lane channels, the spine, the west and north strips and the
south rows all get groups in proportion to their area, and the lane channel
mouths take a group only where no other place reaches their cells. The 30 um
of rows round the cells allow for the buffers that later repairs add, and the
4 um between the 96 um of the cover and the 100 um of the fix allow for the
move to a free place.

On release 1.3 the cover takes 175 groups (``make detail_place``, from its
log): 159 for every cell and the rows beside them, 6 more by the host logic
and 10 for cells that the first places left too far. Each cell of a group
lies within 9 um of the group's centre, so the figure that the routed layout
must meet is every kind within 110 um of every standard cell, and ``make
check-spares`` measures it (106 um on release 1.3).

The 175 groups add 21,900 um2 of cells. Routed utilization is then 52.35% of
the core less the keep-out (release 1.2: 51.76%), inside the half-point band,
with 5,700 um2 of room left. The repairs of the later stages moved the
figure by up to 0.16 points between trial placements of the groups, which is
why a third tie and more gates in each group did not fit. Spare cells count
in utilization like other cells.

Every input of a spare is tied within its group, the flop's RESET_B high and
its clock, data, scan data and scan enable low, so that an unused spare draws
leakage only. Outputs are left open. The groups are fixed in place and named
``spare_<group>_<kind>``, one pattern that the checks use to leave them out.
They are placed after the scan chains are stitched, so no chain holds them,
and their clock pins are on ties, so no clock tree reaches them. A spare flop
that an ECO makes into a register is stitched into a chain by the ECO itself
(see Metal-only ECO), and the checks then count it with the other flops. The
gates, the ties and the tie nets are dont_touch, so that repairs neither
resize nor buffer them. The flops are not, because a dont_touch register
stops the tree builder even with its clock on a tie. ``make check-spares``
counts every kind of every group on the routed layout, so a flop that a later
step removed or resized would fail it. A fixed cell under a partial blockage
fails legalization, so each lane channel mouth that holds a group is cut into
boxes round the group, each with the mouth's density limit.

The spare flops count as ungated flops in the clock gating share, the harder
reading, since they are registers of the netlist that no gate serves.

Metal-only ECO
==============

From release 1.3 to release 1.5 the base (its RTL, constraints, flow
scripts, synthesis script and tool versions) stayed as release 1.3 has it, so
that ``make`` rebuilt the routed database of release 1.3 exactly, and a change
after it was made in the metal and via layers alone. From release 2.2 the
base of revision B is frozen the same way, with its digest in
``eco/base_2_2.digest``, and the text below holds for it with that digest.
Release 2.3 changes the grid step in the via layers alone (it takes six
TopVia2 arrays out of the vdd pads), so its cells and front-end layers match
the same digest, and ``make`` rebuilds release 2.3's routed database. Release 1.3 commits a digest of its
base (``eco/base_1_3.digest``, written by ``make base-digest``): every placed
cell with its place and orientation, fill included, and a hash of each
front-end layer of the GDS, fill included. Before an ECO runs, ``make``
compares the rebuilt base with that digest and stops on any difference, and
it compares the ECO's own DEF and GDS with it again at the end.

An ECO lives in ``eco/<name>/``: a patch of the RTL and one of the testbench,
which ``make`` applies to a copy under ``build/``, and a layout script that
starts from the routed database of the base. The script connects spare cells
to the nets of the base, removes the wires of every net whose pins changed,
tied spares included, and routes those nets again, incrementally. No cell is
added, moved or resized. The ECO has its own sign-off configuration, whose
design is the patched copy, whose synthesized netlist is the patched RTL's,
and whose frozen items are the ports, pins, pin order, outline and base
layers of the start database.

ECO 1 (release 1.4) adds the packet-error interrupt source of the interface
specification (IRQ_ENABLE bit 2). Each part maps onto the spare groups
nearest the register that it joins:

==================  =======================================  ==================
Function            Logic                                    Spares
==================  =======================================  ==================
IRQ_ENABLE bit 2    register on the host clock and the core  flop (group A)
                    reset of bits 0 and 1
its write           hold unless the base's IRQ_ENABLE        mux2 (group A)
                    write enable is asserted
interrupt           ``irq`` D input ``| PACKET_ERROR & bit   a21oi, inv
                    2``                                      (group A)
read-back term      bit 2 on a read of address 0x06 with no  nor2, nand2
                    constraint read waiting                  (group B), nand2,
                                                             nor2 (group C)
read data bit 2     D input ``| term``, a multiplexer with   mux2 (group B)
                    its A1 input on the tie high
==================  =======================================  ==================

Group A is the one nearest the IRQ_ENABLE and ``irq`` registers, B and C the
two nearest the read data register. ``irq`` here is the control unit's
register on the core clock, whose level reaches the ``irq`` pin through the
``load_clk`` synchronizer that serves bits 0 and 1, so the ECO adds no
crossing. PACKET_ERROR is the sticky STATUS bit, which CLEAR_IRQ and the soft
reset already clear. The new register resets at the chip reset and the soft
reset like bits 0 and 1 and adds one sink to the host clock branch. The write
enable and the address decode of IRQ_ENABLE are nets of the base netlist, so
the change needs one register and eight gates. Every net that the change taps
is taken where its driver has room for one more load, up or down the buffers
of that signal, so that no driver exceeds the kit's fanout limit of eight.

The layout script finds the nets of the base from the registers that they
serve, never by their synthesized names. The write enable is the select of
the hold multiplexer in front of IRQ_ENABLE bit 0, which synthesis maps onto
an AND-OR-invert gate: the input whose inverse is another input of that gate.
Bit 1 must have the same select. The address decode is the input of the write
enable's gate whose fan-in is the ``reg_address`` registers alone, and the
base driver of read data bit 2 is the gate on that register's D input. Each
query must find exactly one net, or the script stops.

Scan chain of the ECO register
------------------------------

In release 1.4 the new register is on no chain. From release 1.5 ECO 1 is
revised before its metal is made, still in the metal and via layers alone,
and the register joins the chain that passes nearest it. On that chain the
script takes the two neighbouring flops on the host clock branch whose hop the
detour through the register lengthens least. The register and both neighbours
are clocked from the host clock gate through buffers alone, so the new hops
need no lock-up latch (the spare groups hold none). The register takes its
scan input from the net that fed the neighbour after it, and its output feeds
that neighbour's scan input. Its scan enable is the ``scan_en`` tree net
nearest it whose buffer drives fewer than eight loads, outside the late branch
of the registers on an inverted clock.

=======================  =================================================
Item                     ECO 1 from release 1.5
=======================  =================================================
chain                    2
neighbour before         ``u_core.u_control.interrupt_enable[1]``, flop 982
register                 ``spare_146_flop`` (IRQ_ENABLE bit 2), flop 983
neighbour after          ``u_core.u_control.interrupt_enable[0]``, flop 984
hop lengthened by        1.9 um
scan enable              ``scan_enable_0_4169208``, 8 loads with the register
=======================  =================================================

The flops are counted from ``scan_in`` (``make eco1-gds`` into a build folder
of its own, from the layout script's log). A hold fix on the new hops would
take spare inverters in pairs, never a new cell, and none is needed. Sign-off's
timing of that layout (``--only slack,electrical``) gives the two new hops
at least +0.180 ns of hold at fast and +37.4 ns of setup at slow, in shift and
capture alike, and every mode's worst setup and hold equal those of release
1.4. The chains then hold these flops:

=====  =====================  ======================
Chain  Base and release 1.4   ECO 1 from release 1.5
=====  =====================  ======================
0      1,494                  1,494
1      1,494                  1,494
2      1,494                  1,495
3      1,494                  1,494
=====  =====================  ======================

Chain 0 also holds the two lock-up latches of the base. The layout step of the
ECO writes the scan chain report of its own layout, the base's report with
the register after its neighbour, and the scan simulations and the test
program read that report. The chain check of the ECO's layout leaves out
exactly the spare flops that no ECO uses, so a used spare flop on no chain
fails it. The ECO without the stitch (``ECO_STITCH=0``) makes the same
connections as release 1.4, pin for pin, and release 1.4 stays buildable from
its own commit.

RTL freeze
==========

The RTL was frozen on 23 December 2026, after the first whole sign-off run and
the own checks of that layout. From then on an RTL change needs a reason from
a report, a review or a failing test, and its commit names it. Coverage of the
RTL by the testbench is judged in CI from the freeze on.

Revision B
==========

Release 2.0 is revision B, a new base layout, and the freeze of the release
1.3 base (see Metal-only ECO) ends with it. Its RTL carries ECO 1, and
IRQ_ENABLE bit 2 is made in the base's own logic instead of in spare cells.
The always-on, host, run and BIST controller gates take their test enable from
``scan_en``, so that a capture passes each gate's pulse only when its enable
is set and scan sees faults on the enable pins. A root gate on ``load_clk``,
whose enable comes from free-running registers of the load capture, clocks the
word assembly and the FIFO write side only while a word can arrive, because
they ran at idle. The DDR capture flops, ``load_ready``, the status pins,
their synchronizers and the reset synchronizer stay on the free-running clock.

The layout places the eleven BIST clock gates at the hub, which stops their
long branches at idle and keeps each SRAM's BIST clock one gate below the
trunk, as the BIST comparators are. The other way to stop those branches, a
second gate level below the BIST controller gate, would delay the BIST reads
where sign-off cannot see it, since sign-off times them from the functional
clock. The spare groups keep off the wires of the worst register paths, since
release 1.3's groups lengthened the register file's read data wire and cost
most of its setup margin. The last buffers of the ``scan_en`` tree drive at
most seven loads, so that an ECO register can join a leaf, and setup is
repaired to a margin of 0.30 ns towards the sign-off goal of +0.20 ns at slow.
The design review gives the reason and the test of each change (Revision B
changes).
