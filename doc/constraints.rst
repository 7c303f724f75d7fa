=========================
Octans timing constraints
=========================

Octans has three clocks that are asynchronous to each other. ``core_clk``
runs the annealer, the registers, the loader, the read side of the load FIFO
and the memory BIST. ``load_clk`` runs the double data rate capture, the write
side of the FIFO and the status pins. ``spi_clk`` runs the SPI frame logic. In
the test modes ``core_clk`` also clocks the load and SPI domains through the
test clock muxes. The constraints describe each mode in one SDC file, which
you pass to synthesis, to the layout flow and to sign-off alike.

Clocks and modes
================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps, as the
Octans design specification asks in its section Clocks, resets and modes.

========  ==========  ===========  =================  ================  ==========
Clock     Port        Period (ns)  Setup uncertainty  Hold uncertainty  Modes
========  ==========  ===========  =================  ================  ==========
core_clk  core_clk    8.695        0.261 ns           0.05 ns           func, bist
load_clk  load_clk    20.0         0.6 ns             0.05 ns           func, bist
spi_clk   spi_sclk    40.0         1.2 ns             0.05 ns           func, bist
core_clk  core_clk    40.0         1.2 ns             0.05 ns           shift, capture
========  ==========  ===========  =================  ================  ==========

In the test modes (shift and capture) the test clock muxes select
``core_clk`` for the load and SPI domains, so ``load_clk`` and ``spi_sclk``
reach no register there. The specification's limits make those two clocks
optional in the test modes, and the test SDC leaves them out.

Each mode holds its test pins and the SRAM BIST selects by case analysis.

=======  =============  ===========  ===========  =====================================
Mode     ``test_mode``  ``scan_en``  ``scan_in``  ``A_BIST_EN``, ``B_BIST_EN`` of every SRAM
=======  =============  ===========  ===========  =====================================
func     0              0            0            0
bist     0              0            0            1
shift    1              timed        timed        free
capture  1              0            timed        free
=======  =============  ===========  ===========  =====================================

The test modes also hold the inputs that the scan protocol holds, as
described in Scan test modes below.

``scan_in`` reaches only the scan data pins of the chain heads, which
``scan_en`` deselects in func and bist, so its value does not matter there.
Holding it leaves those pins with no unclocked path, which check_setup would
otherwise report as unconstrained endpoints.

The BIST selects are found by a query on every cell whose reference is an
``RM_IHPSG13_*`` macro, so a change of the memory count needs no edit. The
SRAMs' Liberty has no arc on these pins, so the bist mode times the same paths
as func. It stands as a mode of its own because the specification lists it.

The same Liberty gives each SRAM's read data an arc from its functional clock
only (``A_CLK``, and ``B_CLK`` on the two-port banks). The bist mode therefore
times the BIST compare path, from the read data into the comparator registers
``u_core.u_bist.fail`` and ``u_core.u_bist.group_fail``, as if the functional
clock launched the read, although a BIST read is launched by the BIST clock
(``A_BIST_CLK``, ``B_BIST_CLK``). From revision B the layout places the eleven
BIST clock gates at the clock hub beside the other root-level gates, so that
each SRAM's BIST clock is one gate below the core clock trunk, as the
comparator registers are. A BIST clock that arrives later than its functional
clock takes the difference from the slack that sign-off reports for the
compare path. ``make clock-report`` lists each SRAM's BIST clock arrival
beside its functional clock's and the comparator registers', with the
differences, at the slow and fast corners, so that you can see whether any
BIST clock is later. No timing check starts at a BIST clock, so the
BIST runs with the delays of the routed layout at three corners (``make
check-bist-sdf``) are the compare path's cover. Their BIST read delay is the
clock-to-output of the port's functional clock, an estimate (Octans own
checks, section Runs with delays).

In release 1.5 the BIST clock gates stood beside their SRAMs, and the BIST
clock of bank 0 arrived 0.155 ns after its functional clock at the slow
corner (0.021 ns at fast). At bank 7, whose read into ``fail[10]`` is the
worst setup path of release 1.5's layout (+0.226 ns in sign-off at slow), the
BIST clock arrived 0.034 ns after the functional clock. These figures are
from ``make clock-report`` on the base and ECO 1 layouts of the release 1.5
record run, with that run's sign-off parasitics, and the two layouts give
the same.

Files
=====

======================================  ===============================================  ==========
File                                    Holds                                            Read in
======================================  ===============================================  ==========
``constraints/octans_func.sdc``         case analysis of the functional mode, then the   func
                                        common files below
``constraints/octans_bist.sdc``         case analysis of the BIST mode, then the common  bist
                                        files below
``constraints/octans_shift.sdc``        ``scan_en`` budget, then the test file below     shift
``constraints/octans_capture.sdc``      ``scan_en`` at 0, then the test file below       capture
``constraints/octans_test.sdc``         held inputs, test clock and tester budgets       shift, capture
``constraints/octans_clocks.sdc``       the three functional clocks and their            func, bist
                                        uncertainty
``constraints/octans_common.sdc``       variation, board drive and load, fanout limit    every mode
``constraints/octans_io.sdc``           functional port budgets and the bounded inputs   func, bist
``constraints/octans_crossings.sdc``    bounds on the clock-domain crossings             func, bist
======================================  ===============================================  ==========

A mode file sources the common files from its own folder, so you can read it
from any working folder. Sign-off reads each mode file from the repository's
root.

Port budgets
============

Every budget in the specification's limits is counted at the pin
(``against = "pin"``), so each delay is given against the clock's edge at its
port and the propagated clock latency counts in full. Sign-off's procedure
``at_mean_arrival`` is not used, because its reference pin would count the
budget from the registers' mean clock arrival instead of the pin.

=================================================  ========  ==================  ========  ========
Ports                                              Clock     Edge                Min (ns)  Max (ns)
=================================================  ========  ==================  ========  ========
``load_data``, ``load_valid``, ``load_last`` (in)  load_clk  rising and falling  1.0       4.5
``load_ready``, ``done``, ``irq`` (out)            load_clk  rising              0.0       9.0
``spi_cs_n``, ``spi_mosi`` (in)                    spi_clk   falling             0.0       16.0
``spi_miso`` (out)                                 spi_clk   rising              0.0       8.0
``scan_in`` and every output in the test modes     core_clk  rising              0.0       10.0
``scan_en`` (in), shift mode                       core_clk  falling             0.0       10.0
=================================================  ========  ==================  ========  ========

The load inputs carry one byte on each edge, so each gets a delay against
both edges. The status pins have an output delay of 9 ns on the rising
``load_clk`` edge, as the Octans-CPA requirements give it. ``spi_miso`` is launched by a register on the
inverted SPI clock and is checked 8 ns before the next rising edge.
``spi_cs_n`` also releases the SPI frame logic from reset, so its budget times
that release as recovery before the first rising ``spi_sclk`` edge.

In the test modes ``scan_in`` and the outputs are timed against ``core_clk``
with the tester's budget from the Octans interface specification, section
Scan test. ``scan_en`` gets the same budget from the falling edge in shift, and
is held at 0 in capture. Every other input is held constant there and has no
delay.

Every input, clocks included, is driven by ``sg13g2_buf_4``, and every output
carries 5 pF. The load is written as 5.0 because the kit's Liberty counts
capacitance in pF. The output pads' Liberty limit (2.1 pF at the slow corner)
is below that load, so their outside pins are listed in the sign-off
configuration, which then holds them to their delay tables' range.

Scan test modes
===============

The test SDC files take the scan protocol of the Octans interface
specification, section Scan test. The tester runs ``core_clk`` at 40 ns,
changes ``scan_in[3:0]`` 0 ns to 10 ns after each rising edge and samples
``scan_out[3:0]`` before the next one. A shift runs with ``scan_en`` at 1 and a
capture is one pulse with ``scan_en`` at 0. Every other input is held for the
whole test, and ``constraints/octans_test.sdc`` holds each of them by case
analysis, with the reason written above the line.

============================================  =====  ===================================================
Input                                         Value  Reason for the case analysis
============================================  =====  ===================================================
``test_mode``                                 1      selects ``core_clk`` at both test clock muxes and
                                                     passes ``rst_n`` through every reset synchronizer
``rst_n``                                     1      no reset is asserted or released, so the reset pins
                                                     have no recovery or removal check
``spi_sclk``, ``load_clk``                    0      not selected by the test clock muxes
``spi_cs_n``                                  1      no SPI frame starts, and in test mode it does not
                                                     reset the SPI frame logic
``spi_mosi``, ``load_data``, ``load_valid``,  0      held by the tester, so a capture loads the same
``load_last``                                        value on every pattern
============================================  =====  ===================================================

The kit's Liberty gives the scan flops' ``D`` pin setup and hold checks with no
condition on ``SCE``. So the shift mode times every functional path into ``D``
at the test clock as well, and the capture mode adds the clock gates'
functional enables, which ``scan_en`` at 1 overrides in a shift. Sign-off
requires that the reset does not keep one value in every mode, and ``rst_n``
held at 1 meets that, because func and bist leave it free.

``scan_in`` keeps the tester's budget of 0 ns to 10 ns after the rising
``core_clk`` edge at its port. Every output keeps an output delay of 10 ns,
because check_setup reports an output without one as unconstrained, although
the tester samples only ``scan_out``.

Scan enable
-----------

The capture mode holds ``scan_en`` at 0, the value of the capture pulse. The
shift mode leaves it free and gives it the tester's budget of 0 ns to 10 ns
after the falling ``core_clk`` edge, the window in which the protocol lets it
change. Its tree (about 6,500 pins: every scan enable pin and the test enable
of every clock gate, the always-on, host, run and BIST unit gates included,
but not the unused spare flops, whose scan enable is tied off) is then
checked for setup at the next rising edge, which shifts or captures, and for
hold at the registers on the inverted clock, which take the falling edge
that launches it. Because ``scan_en`` is free there, the shift
mode also times both data pins of every scan flop.

The layout flow draws the tree at detailed placement, at most eight loads a
buffer and seven at the last level, so that an ECO register can join any
leaf, and holds its nets under ``set_dont_touch``, so that the later
repairs may resize its cells but add or remove none. The registers on the
inverted clock, whose hold check wants ``scan_en`` late, hang on a branch of
their own behind a buffer amid them (``flow/scan_enable_tree.tcl``), and the
global route stage puts delay cells before that buffer until their hold check
clears the hold margin by ``scan_enable_hold_room`` on the global routes
(``flow/global_route.tcl``). ``make scan-enable-report`` shows the tree of the
routed layout level by level, the load count of its leaves, and the leaves
of the host units (``u_core.u_control``, ``u_core.u_loader``,
``u_core.u_spi_slave``) that have room for one more load. It also reports
whether the always-on, host, run and BIST unit gates take their test enable
from the tree or from ``test_mode``, as they did up to release 1.5, and fails
on a mix of the two.

Capture and the crossings
-------------------------

In the test modes every domain runs on ``core_clk``, so the paths between the
core, load and SPI registers are paths of one clock. None of the crossing
exceptions of func and bist carries over: the test SDC has no
``set_max_delay``, no false path and no disabled arc, and every such path is
timed for setup and hold with the clock latency that each domain sees through
the test clock muxes. ``make test-mode-paths`` writes the worst path of each
pair of domains in shift and capture, with sign-off's parasitics. Its figures
are in the sign-off record of release 1.1 (``runs/release_1_1.rst``).

Test clock latency
------------------

In test mode the test clock muxes take ``core_clk`` from the always-on branch,
one clock gate below the trunk like every core register, at a leaf that the
tree builder chooses. In release 1.2 (``make clock-report`` with sign-off's
parasitics) the mean clock arrival of each domain, and its offset from the
core domain's, is:

=====================  ==================  ==================
Domain                 Slow (ns)           Fast (ns)
=====================  ==================  ==================
core                   3.258               1.368
load                   3.162 (-0.096)      1.333 (-0.034)
load, inverted clock   3.786 (+0.528)      1.603 (+0.235)
SPI                    3.265 (+0.007)      1.383 (+0.015)
SPI, inverted clock    3.771 (+0.513)      1.629 (+0.261)
=====================  ==================  ==================

The inverted-clock registers are counted from the falling edge. Two kinds of
shift path depend on this latency.

* The chain heads. ``scan_in`` reaches the scan data pin of a chain's first
  flop as early as 0.5 ns after its port at the slow corner, against about
  3.5 ns of clock latency at a lane register, so hold repair puts delay cells
  before each of the three heads in the core domain. The fourth head
  (``scan_in[0]``) is a register on the inverted SPI clock and needs none.
* ``spi_miso``. The register on the inverted SPI clock launches it on the
  falling edge, at 20 ns. Its output pad into the 5 pF board load takes about
  3.6 ns and the register's clock-to-output 0.54 ns, so with the 10 ns budget
  and the 1.2 ns setup uncertainty the clock may reach that register at most
  about 4.5 ns after the port at the slow corner. Release 1.2 has 0.72 ns to
  spare (0.32 ns in release 1.1). You must keep the test clock path to the SPI domain within that
  latency when you change the clock tree or the floorplan.

Paths between domains see these offsets in capture and shift, with no
exception. The worst hold slack between two domains in release 1.2 is
0.112 ns at the fast corner (SPI access register into the core's access
register, ``make test-mode-paths``), and the
lock-up latches keep the chains' domain changes clear of hold.

Repair in the layout flow
-------------------------

The tree builder sees only func, because in the test modes ``core_clk``
reaches the load and SPI registers through the test clock muxes, and the
builder would then balance their trees against the core's. Once the tree is
built, the clock tree, global route and ECO stages read the bist, shift and
capture SDC files beside func's and time eight scenes: each mode at the slow
and fast corners. Setup and hold repair in those stages look at all eight, and
hold is repaired in each mode to the margin that the design specification
gives under Clock trees. Each stage writes the
worst setup and hold slack of every scene to its log (the func scenes are
named ``slow`` and ``fast``). Detailed routing does not time or repair.

The flow's parasitics follow sign-off's (``flow/parasitics.tcl``). The nets
between a pad and its port have no routed wire, since the pad pin abuts the
bond pad and the port lies on it, but the router's extraction took the LEF
shapes of both pins, which lie inside the cells' obstructions, for 1.6 pF of
wire. The flow gives those nets no load. Vias get the technology LEF's
resistance, where the platform's RC script sets a tenth of it, and the ECO
stage reads its extraction with the slow and fast corners' capacitance
scales (1.12 and 0.88), as sign-off extracts its corners. On the release 1.0
database 227 of 232 port path slacks then agreed with sign-off's within 50 ps
(``flow/port_correlation.tcl``). The flow read ``spi_miso`` in shift at
+0.512 ns against sign-off's +0.521 ns, where it read -2.70 ns before. The
worst remaining difference, 100 ps, is one 860 um Metal4 net into a
``scan_out`` pad.

Variation and design rules
==========================

Cells and nets are derated by 5% early and late, on clock and data paths. The
fanout is limited to 8, the kit's limit, on clock nets too. Slew is held to the
kit's Liberty limits, of which the SRAM inputs' 0.595 ns is the tightest, since
the specification sets no slew limit of its own.

Exceptions
==========

The functional and BIST modes bound every crossing and asynchronous input to
one core period (8.695 ns), the shortest period on either side, with
``set_max_delay -ignore_clock_latency``. Hold is cut on the same paths with
``set_false_path -hold``, because the receiving logic never samples the data
in the cycle that it changes. There are no clock groups, no false path for
setup and no multicycle path, and no exception lies inside one clock. The
last row of the table below is a disabled arc, which repeats what case
analysis does. The shift and capture modes have no exception besides their
case analysis, since one clock times every path there.

=====================  ============================================  ==================================================
Crossing               SDC target                                    Reason
=====================  ============================================  ==================================================
chip reset             from ``rst_n``                                asserted asynchronously and released through each
                                                                     domain's reset synchronizer. The bound keeps every
                                                                     domain's release within the three cycles that the
                                                                     interface specification allows.
synchronizers          to ``*_sync.stage*/D``                        first stage of each ``octans_sync`` instance and
                                                                     of the load reset synchronizer, which takes the
                                                                     soft reset as data
FIFO words             from ``*u_load_fifo.storage*`` to             read only after the synchronized write pointer
                       ``core_clk``                                  shows them
SPI access registers   from ``access_write``, ``access_address``     held from the request toggle's edge until the core
                       and ``access_data`` of ``u_spi_slave`` to     has seen the toggle through its synchronizer
                       ``core_clk``
SPI read data          from ``*u_spi_slave.read_hold*`` to           loaded within about 21 core cycles of a read, and
                       ``spi_clk``                                   first shifted out eight and a half SPI periods later
scan lock-up latches   through the outputs of ``scan_lockup_*``      a chain changes domain only through a lock-up latch,
                                                                     and the scan path is idle in these modes
test clock muxes       arc from ``A1`` to ``X`` of                   case analysis already selects the functional clock,
                       ``u_load_clock_mux`` and ``u_spi_clock_mux``  but the timer's clock network ignores it, and
                                                                     check_setup counted ``core_clk`` as a second clock
                                                                     on 456 load and SPI registers without this cut
=====================  ============================================  ==================================================

The scan flops and lock-up latches appear only in the layout, so the SDC
applies those two bounds only when it finds such cells. Every other exception
names cells of the RTL by pattern, and sign-off fails a pattern that matches
nothing, so a renamed register shows at the next early run.

The Gray pointers of the load FIFO and the request toggle of the SPI slave go
through ``octans_sync`` instances and share the first-stage bound. At one core
period, the skew between the bits of a Gray pointer stays below the period of
either side.

Sign-off configuration
======================

``signoff/octans.toml`` includes the specification's limits and adds what
follows the implementation.

* The modes func (the main one), bist, shift and capture, each with its SDC file.
* The kit's three corners, each with the pad ring's Liberty as ``extra_lib``,
  and the pad and bond pad LEFs beside the kit's cell LEFs.
* The two SRAM macros, which need no views of their own.
* The outside pins of the output pads, held to their delay tables.
* The scan ports as inserted after the floorplan, with ``scan_en`` held at 0
  when the netlists are compared, and the lock-up latches allowed.
* The crossings, in the table below.
* The workload run ``+test=workload`` for power.

The layout files are found through the variable ``layout`` (``build/flow`` by
default), so you can judge a trial layout with ``-D layout=FOLDER``.

=============  =====================================================  ====================================================
Scheme         From                                                   Covers
=============  =====================================================  ====================================================
other          ``rst_n``, into ``u_spi_slave``                        SPI registers, released with no clock edge near,
                                                                      since ``spi_sclk`` runs only inside a frame
reset          ``rst_n``                                              the chip, core and load reset synchronizers
synchroniser   ``access_toggle``, ``write_gray``                      request toggle and write pointer into ``core_clk``
synchroniser   ``read_gray``, ``accepting``, ``done``, ``irq``,       read pointer, consent to load, status and the soft
               ``soft_hold``                                          reset into ``load_clk``
qualified      ``storage``                                            FIFO words
qualified      ``access_write``, ``access_address``, ``access_data``  SPI access registers
other          ``read_hold``                                          read data, stable by timing alone
=============  =====================================================  ====================================================

The two ``rst_n`` entries apply to func and bist. The shift mode needs no
entry, because ``rst_n`` is held at 1 there and sign-off does not search a mode
that only shifts the chains. Synthesis merges the top bit of each Gray pointer
with the top bit of its binary count, so the synchroniser entries also name
``write_binary[4]`` and ``read_binary[4]``, which then cross in their place.

Running the checks
==================

Run these from the repository's root, each into a folder of its own.

::

   signoff validate signoff/octans.toml
   signoff run signoff/octans.toml --only lock,design --out build/constraints/design
   signoff run signoff/octans.toml --early build/synth/octans.v --out build/constraints/early
   signoff run signoff/octans.toml --early build/flow/7_detail_place.def --out build/constraints/early_placed

The early run reads the SDC files in every mode at every corner, with ideal
clocks, and judges the sdc, constrained and exceptions checks. Run it on the
placed DEF as well, because only there do the scan chains, the lock-up latches
and their two conditional bounds exist. The crossings check needs a layout. To
run it before the flow has one, write an unplaced DEF of the netlist into a
folder as ``final.def``, the name of the flow's last layout, and point the
``layout`` variable at that folder.

::

   signoff run signoff/octans.toml --only crossings -D layout=FOLDER --out build/constraints/crossings

Results
=======

=======================================================  ==================================================
Run                                                      Result
=======================================================  ==================================================
``signoff validate``                                     valid
``--only lock,design``                                   lock 2 of 2, design 14 of 14
``--early build/synth/octans.v``                         sdc 31 of 31, constrained 26 of 26, exceptions 3
                                                         of 3 (21 exceptions over 924 endpoints)
``--early build/flow/7_detail_place.def``                sdc 31 of 31, constrained 26 of 26, exceptions 3
                                                         of 3 (25 exceptions over 952 endpoints)
``--early build/flow/final.def``                         the same as for ``7_detail_place.def``
``--only crossings``, unplaced DEF of                    13 of 13 items (with the two rows of
``build/synth/octans.v``                                 ``signoff/pending``, which hold for the placed
                                                         DEF, reported as covering nothing)
``--only crossings``, each placed DEF                    9 of 11 items on ``7_detail_place.def`` and on
                                                         ``final.def``, 2 open (shift mode not searched,
                                                         since its scan enable is held at 1)
``--only sdc,constrained,exceptions,slack,clocks,``      sdc, constrained, exceptions, clocks and
``electrical`` on ``build/flow/final.def``               electrical passed. Slack passed in func and bist
                                                         at every corner and failed in shift (6 items).
=======================================================  ==================================================

The routed run used the layout that the flow made before the load FIFO's
entries got clock gates of their own. In func and bist at the slow corner the
worst setup slack was 0.338 ns (a membership SRAM read into the BIST
comparator), the load port's hold slack 0.064 ns (``load_valid``), the
``spi_cs_n`` recovery slack 0.981 ns and the status pins' output slack
2.12 ns. In shift the tester inputs launch at the ``core_clk`` edge with the
budget's 0 ns minimum, while the test muxes give the load and SPI registers up
to 2.8 ns of clock latency. Hold misses on 15 endpoints (worst ``spi_mosi`` at
-2.19 ns) and removal on 102 to 115 (worst ``rst_n`` to the SPI access
registers at -1.83 ns). The flow then repaired hold with the func SDC only.
Scan shift mode above gives the figures with the protocol's case analysis and
hold repair in every mode.

The placed DEF has the stitched chains with two lock-up latches, and every
exception matched a path there. Before the scan outputs were bounded, the
constrained check failed on it with four outputs that had no output delay
(``scan_out[0]`` to ``scan_out[3]``) in func and bist. Before ``scan_in`` was
held, check_setup reported the four chain heads' scan data pins as
unconstrained endpoints.

The two open items of the placed DEFs (reset/rst_n and
synchroniser/u_core.u_load_fifo.read_gray) have one cause. Chain 0 leaves the
load domain right after ``u_load_reset_sync.stage``, so that first stage also
feeds the lock-up latch ``scan_lockup_1``. The stitching keeps first stages off
the ends of chains, and must keep them off the end of each domain's part of a
chain as well. In the release run (``runs/release_1_0.rst``) the crossings
check passed all 11 items, slack passed all 57 in every mode and corner, and
``signoff/pending`` holds no row.

An earlier RTL built the test bypass of ``octans_reset_sync`` from gates with a
consensus term, so that ``rst_n`` reached the reset pins of 5,423 core and 338
load registers directly, and the soft reset those of 336 load registers. The
bypass is now a kit mux cell and the soft reset enters the synchronizers as
data, and the crossings check passes on both.

Not yet run or judged
=====================

* In function and BIST the scan step gates each ``scan_out`` with
  ``test_mode``, so the pins are constant there and have no budget.
* The test clock reaches the load and SPI domains from a leaf that the tree
  builder picks. Nothing but the flow's capture and shift scenes, and ``make
  test-mode-paths`` on each layout, keeps the offsets of the table above small.
