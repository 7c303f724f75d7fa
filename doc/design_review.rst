=============
Design review
=============

The plan was reviewed twice before and during design work by working
concrete cases through it, and the landed design once more, by reading its
RTL, layout and records. The table keeps each fault that the reviews showed,
the fix, and the test or run that covers it. The first review was of the
Octans annealer implementation plan (the Octans plan review), the second
added the cases numbered S1 to S6, and the review of the landed design added
C1 to C7. The review of release 1.0 added C8 to C12, and the review of
release 1.1 added C13 to C16, and C17 was found while the release 1.2
layout was built. The clock gating of release 1.2 changed the
plan's clocking, so its changed sections had a plan review of their own,
which worked concrete cases through them and added G1 to G8. The review of
release 1.2 added C18 and C19. The spare cells of release 1.3 changed the
floorplan and ECO 1 of release 1.4 the interface, so the plan of both had two
plan reviews, each given the requirements and the changed sections: the
Octans plan review of the spare cells and ECO 1 (R1 to R5) and the project's
own (P1 to P15). The review of release 1.4 added C20 to C25, and the plan of
release 1.5, which closes those test gaps, had a plan review of its own (R6 to
R9). The review of release 1.5 added C26 and C27. Revision B (release 2.0)
is a new base layout with changes to the RTL and the flow, and its plan had a
plan review of its own (R10 and R11). The changes of revision B, each with its
reason and its test, are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After reset the annealer is halted and the loader writes a word of
       bank 2 through port B. A lane gate that opens only while the
       annealer runs never clocks the write, and the word is lost. Readout,
       BIST and the drain after a halt fail alike.
     - high
     - The lane gate is open while the bank is in use and the annealer
       runs or drains, and for a loader or readout access to that bank.
       BIST has gates of its own.
     - bench runs ``workload``, ``halt``, ``spi`` and ``bist``
   * - 2
     - ``rst_n`` rises while ``spi_sclk`` is idle. A two-flop reset
       synchronizer on the SPI clock would take the first two bits of the
       next command.
     - high
     - The SPI frame logic is reset while ``rst_n`` is low or ``spi_cs_n``
       is high and leaves reset when ``spi_cs_n`` falls. State that outlives
       a frame is in the core domain.
     - bench run ``resets`` (first frame at the minimum delay)
   * - 3
     - A soft reset of the core alone clears the FIFO read pointer but not
       the write pointer, so stale words are popped as a new packet, and a
       held SPI request is performed twice.
     - high
     - The soft reset also resets the load domain through its own
       synchronizer, ``load_ready`` stays low until both domains are out of
       reset, and the core side of each SPI handshake restarts from the
       level that it sees.
     - bench run ``resets``
   * - 4
     - Knee 100, ``w = 255``, ``e = 200``, ``a = -2048``, ``x = 1``: the
       penalty change +8192 wraps in 14 bits and the worst move is accepted.
       An initial excess of 2^23 - 2^20 with 512 members of -2048 wraps too.
     - high
     - ``df`` is 15 bits signed, and the initial excess magnitude is at most
       2^23 - 2^20 - 1.
     - bench run ``extremes``, reference model tests
   * - 5
     - Candidates six cycles apart share index 40 of bank 2, so port A reads
       and port B writes one address at the same edge, which the SRAM leaves
       undefined and its model hides.
     - high
     - The lane compares the S2 and S8 indexes from registers, leaves port A
       deselected on a match and takes the word from the S8 candidate. The
       SRAM wrapper asserts that the two never meet.
     - bench run ``collisions``, pipeline model check
   * - 6
     - The largest ``dE`` is 16,744,448, and a log table that contains
       ``u = 1`` gives a zero threshold, so the full-load workload rejects
       some candidates.
     - medium
     - The table leaves out ``u = 1`` and the threshold saturates at
       2^25 - 1, which the largest temperature reaches for every draw.
     - bench run ``workload`` (every candidate accepted)
   * - 7
     - The 5 pF board load exceeds the output pads' Liberty limit of 2.1 pF,
       although their tables reach 15 pF.
     - medium
     - The board load stays at 5 pF and the pads' outside pins are held to
       their tables' range.
     - sign-off electrical check
   * - 8
     - Two lanes with forwarding need about 90,000 um2, against 91,400 um2
       usable in a 190 um channel.
     - medium
     - Lane channels of about 300 um.
     - placed density and global-route overflow
   * - 9
     - The west bank column covers the west core edge, so the DDR capture
       flops are 0.5 to 1.2 mm from the load pads and use up the 1.0 ns hold
       window.
     - medium
     - A standard-cell strip along the west core edge for the capture flops,
       the load clock tree and the FIFO write side.
     - load port setup and hold at both corners, port register skew
   * - S1
     - Job 1 uses eight banks and job 2 four. The gates of lanes 4 to 7 stay
       closed and their last penalty change, still in the S6 register, is
       added to every ``dE`` of job 2.
     - high
     - The adder tree adds zero for a bank whose enable bit is clear, with
       logic on the free core clock.
     - bench run ``two_jobs``
   * - S2
     - ``spi_cs_n`` rises 20 ns after the last bit of a write. If it reset the
       request, address and data, the core could capture cleared data or
       miss the write.
     - high
     - The write request, address and data are held in SPI-clock registers
       that only ``rst_n`` clears, until the next write replaces them.
     - bench run ``spi``
   * - S3
     - P commits to constraint k while Q is in S7 and is rejected. Q carries
       the old excess to S8, where R's suppressed read takes it, and P's
       change is lost for good.
     - high
     - In S7 the broadcast replaces the carried excess too, and the new
       excess is formed from it.
     - bench run ``collisions``, pipeline model check
   * - S4
     - Job 2 assumes all variables at 0 while the state still holds job 1's
       result, so excesses no longer match the assignment.
     - high
     - The host loads the initial state with each problem (packet type 3)
       or clears it with CLEAR_STATE, and the loaded excesses must match it.
     - bench run ``two_jobs``
   * - S5
     - While halted, an SPI readout of constraint k and a load write of k
       reach ports A and B at the same edge.
     - medium
     - One host access path performs loader writes and readouts one at a
       time. The order is free and a whole old or new word is returned.
     - bench run ``spi``
   * - S6
     - Variable i has no membership in bank 0 (index 0, ``a = 0``) and
       carries a meaningless word. A later member of constraint 0 matches
       it and takes that word.
     - high
     - Every index match, broadcast and write is qualified by a valid
       candidate with a nonzero coefficient.
     - bench run ``collisions``, pipeline model check
   * - C1
     - A soft reset entered the core and load reset synchronizers as data,
       so the core domain was in reset two core cycles after the command
       while the load port, with ``load_ready`` high, took words for two to
       three more ``load_clk`` cycles. Those words were taken and dropped.
     - high
     - A sequencer stops the load port first, waits for its acknowledge,
       holds the core for 16 cycles with the load domain in reset behind
       it, and releases the core before the load domain. RTL change after
       the freeze.
     - bench run ``soft_reset`` (a SOFT_RESET at every phase of
       ``load_clk`` against a continuous stream, and a packet in the first
       cycle after ``load_ready`` rises), which failed on the RTL before the
       fix
   * - C2
     - An SPI access whose request reached the core during a soft reset was
       not performed, and the controller could not see that.
     - medium
     - The request synchronizer survives the soft reset. Such an access is
       consumed and sets the sticky STATUS bit ACCESS_DROPPED, which only
       CLEAR_IRQ and the chip reset clear. RTL change after the freeze.
     - bench run ``soft_reset`` (a write and a read during the reset, and
       the first frame that the specification allows after it)
   * - C3
     - The README gave 53.2% utilization for the core less the keep-out,
       which is sign-off's figure over the whole core box. Over the core
       less the keep-out the same layout gave 54.1%.
     - medium
     - The die is the frozen 2,680 um outline with a core of 1,962.7 x
       1,961.8 um, and the project's check measures the routed layout over
       the core less the keep-out, within half a point of 52%.
     - ``make check-utilization-routed``
   * - C4
     - Global routing left 93 tracks of overflow on 79 edges, on Metal2
       and Metal4 where the upper lane channels meet the spine.
     - medium
     - The extra core width widens the spine, the lane channels are 318 um,
       and placement caps the cell density at 25% in the spine beside each
       pair's lower bank, where the channel wires turn down.
     - congestion maps before and after in the run record of the outline;
       2 tracks on 2 edges remain
   * - C5
     - Four mutants survived: ``soft_hold`` and
       ``load_capture.rise_valid`` without reset, a bank's read enable left
       on during the S2/S8 bypass, and the BIST membership comparator stuck
       off.
     - medium
     - Better tests, with the design unchanged: a bench run from a random
       start state, a bench model of the two-port SRAM that returns an
       unknown word when port A reads the address that port B writes at the
       same edge, and a BIST run with a stuck bit in a membership SRAM.
     - bench runs ``random_start`` and ``bist``, sign-off's mutants check.
       The ``rise_valid`` mutant is caught, ``soft_hold`` no longer exists,
       and the read-enable and comparator mutants still survive (see the
       release run's record)
   * - C6
     - Full-load power read 134.4 mW in sign-off and 125.3 mW in the own
       power check, with no reason given.
     - low
     - The own check extracted the routed wires but never handed them to
       the timer, so switching power saw pin loads only. It now writes and
       reads a SPEF and agrees with sign-off within 0.6 mW.
     - ``make check-power``, ``make power-reports``
   * - C7
     - The worst paths of each mode and corner were not in the run records.
     - low
     - ``make worst-paths`` lists the ten worst setup and hold paths of
       each mode and corner by class from the sign-off output.
     - ``runs/worst_paths.rst``
   * - C8
     - The capture pulse of a scan test was timed in no mode, so hold
       between the core, load and SPI registers, which share ``core_clk``
       in test mode, was unchecked in a capture.
     - high
     - A capture mode with ``scan_en`` at 0 and no func crossing exception,
       timed and repaired by the flow at both corners. On release 1.0 it met
       at once, because the shift mode had already timed every ``D`` pin at
       the test clock (the kit's ``D`` checks ignore ``SCE``) and the test
       clock reached the load and SPI registers within 0.13 ns of the core's.
     - sign-off slack in capture, ``make test-mode-paths``, the capture
       simulation (``make check-capture-sdf``, ``check-capture-sdf-bad``),
       ``runs/capture_trial.rst``
   * - C9
     - ``scan_en`` was timed in no mode, and reaches 6,518 scan enable and
       clock gate test enable pins.
     - medium
     - The shift mode times it from the falling edge with the tester's
       budget. It then missed setup by 0.89 ns on release 1.0: placement
       had strung it on 1,158 weak repeaters, up to 26 deep. The flow now
       draws a tree of at most eight loads a buffer.
     - sign-off slack in shift, ``make scan-enable-report``
   * - C10
     - The mutant of the BIST membership comparator's condition stuck at 0
       survived, with the cause not found. It disables one of the 48
       compare groups (bits 3:0 of the first membership SRAM), so a stuck
       bit or a coupling between two addresses in those bits would pass
       BIST. The bench had faulted only another group.
     - medium
     - No other compare covers that group. With every group working, stuck
       bits in index, coefficient and cost fields and eight coupling cases
       between two addresses were all flagged, so the BIST is unchanged. The
       bench now runs 16 more BIST passes after the faulty one, each with a
       stuck bit in one compare group of every membership SRAM.
     - bench run ``bist`` (fails with the mutant planted: BIST_RESULT
       0x00020006, expected 0x00020007), sign-off's mutants check
   * - C11
     - The README gave only sign-off's clock skew over all registers, with
       no insertion delay or skew of each clock and branch.
     - low
     - ``make clock-report`` gives insertion delay and skew of each domain
       and gated branch in func and test mode at slow and fast, read with
       sign-off's parasitics. The figures are in the integration guide.
     - ``make clock-report``, ``clock-report-bad``,
       ``runs/clock_report.rst``
   * - C12
     - The flow's extraction put 1.85 pF on each pad net against sign-off's
       0.23 pF, so the flow read ``spi_miso`` in shift at -2.74 ns against
       +0.48 ns and could not repair port paths.
     - low
     - The pad and bond pad pin shapes, which lie inside the cells'
       obstructions, were extracted as wire. Pad nets without wire now
       carry no load in the flow, vias get the LEF's resistance, and the
       ECO stage reads its extraction at each corner's capacitance scale.
     - ``flow/port_correlation.tcl``: 227 of 232 port path slacks within
       50 ps of sign-off's on the release 1.0 database (``spi_miso`` +0.512
       against +0.521 ns)
   * - C13
     - ``runs/worst_paths.rst`` was still the report of release 1.0, so the
       worst paths of a signed-off layout with the capture mode were in no
       record.
     - low
     - The report is written again from the release 1.2 sign-off run, with
       the capture mode.
     - ``make worst-paths``, ``runs/worst_paths.rst``
   * - C14
     - Two project files named folders of one build machine.
     - low
     - The release 1.1 record and the testbench guide now give folders
       relative to the checkout.
     - reading both files
   * - C15
     - ``make layout-picture THREADS=2`` rebuilt every layout stage, since
       the thread count is part of each stage's key and the picture took
       the ECO stage as a prerequisite, so the release run of 1.1 was not
       started through ``make release``.
     - low
     - Pictures, reports, views and the placed checks read the built
       layout and take no stage as a prerequisite. The first stage built
       records its thread count in ``build/flow/layout_threads.txt``, and a
       stage given another count stops with a message naming the built
       count.
     - ``make layout-threads-bad``, and ``make layout-picture THREADS=2``
       after a 4-thread build built no stage (release 1.2 record)
   * - C16
     - The ``scan_en`` tree drawn at detailed placement (1,170 buffers,
       four levels) was reworked by the later repairs into 1,594 cells,
       4 to 18 deep, with 3.0 to 8.6 ns of insertion at slow.
     - low
     - The tree's nets are held under set_dont_touch, so repairs only
       resize its cells. The 42 registers on an inverted clock, whose hold
       check wants ``scan_en`` late, have a branch of their own that the
       global route stage pads with delay cells.
     - ``make scan-enable-report`` and ``make test-mode-paths`` on the
       release 1.2 layout (release 1.2 record)
   * - C17
     - The plan places the root-level clock gates at the hub, but the tree
       builder moves each gate towards its registers. In release 1.1 lane
       0's gate stood 160 um from the hub, and in the first release 1.2
       layout the lane gates ended 300 to 900 um away, so the gated trees
       started at different delays.
     - low
     - The flow holds the root-level gates at the hub (placement status
       firm) once they are legalized, before the tree is built.
     - the release 1.2 DEF (every root-level gate on its grid at the hub)
       and ``make clock-report``: the gated branches' means agree within
       0.15 ns at slow, though the gates' clock inputs spread over 0.74 ns,
       because the tree builder delays the shallow branches ahead of their
       gates
   * - G1
     - The reviewed text left open where the lane, membership and BIST
       clock gates take their enables. Registered by the clock control,
       they would pass the edge after the SRAM access that they serve, and
       a loader write to a membership or bank SRAM would be lost.
     - high
     - The plan now states that those gates keep their enables from their
       units, as in release 1.1, and that the units that drive them run
       behind the host, run and BIST controller gates whenever they do.
       The RTL was written so.
     - bench runs ``workload``, ``load_port``, ``two_jobs``, ``spi`` and
       ``bist`` (loads, readout and BIST through those gates)
   * - G2
     - The reviewed text had the linger cover "the last candidates of a
       drain", which read as a linger counted from the last issue. Eight
       edges from the last issue are shorter than the nine-cycle
       issue-to-commit latency, so the last commit or DONE could be
       blocked.
     - high
     - A run counts as activity until its drain ends and DONE is set, and
       the linger counts from there, so the last commit and the interrupt
       level fall inside it. The plan says so.
     - bench runs ``workload``, ``halt`` and ``two_jobs`` (DONE and the
       interrupt rise with no SPI traffic after the end), ``check-idle-clocks``
   * - G3
     - The reviewed text said the enables take "the synchronized level" of
       an SPI request. A level that follows the request toggle would keep
       the gates open after every odd-numbered access.
     - medium
     - The enables take the SPI slave's new-request strobe, high for the one
       cycle in which the synchronized toggle differs from the last toggle
       seen. The plan names it.
     - ``check-idle-clocks`` (the idle window follows register accesses)
   * - G4
     - The reviewed structure put the lanes, sequencer, adder tree, accept
       unit and BIST controller two gates below the trunk (a hub gate, then
       their own) and the register file and loader one gate below. The
       loader's worst path from a bank SRAM and the accept loop would lose
       a gate delay, and the always-on registers, with one tied gate, would
       not match either.
     - medium
     - Every core register now sits exactly one gate below the trunk end:
       the always-on, host, run and BIST controller gates stand beside the
       lane and membership gates at the hub, so there is no hub gate. The
       hub's own net runs at idle, which costs the trunk and tap figures in
       the release 1.2 power record.
     - sign-off slack in func at slow, ``make clock-report``
   * - G5
     - Resets were not said to open the gates, and the enables' reset
       values were not given.
     - medium
     - Every register takes its reset asynchronously, so no edge is needed
       in reset, and the enables reset open with their count loaded, so
       every gate passes eight edges after a reset and then closes. The plan
       says so.
     - bench runs ``resets``, ``soft_reset`` and ``random_start``,
       ``check-unknowns``
   * - G6
     - The tied-high always-on gate would count its registers as gated in
       the check that 90% of flops are behind clock gates.
     - low
     - The check leaves out a gate whose enable is tied high.
     - ``check-gating``, ``check-gating-bad`` (``gating_tied.v``)
   * - G7
     - With the host, run and BIST controller gates forced open by
       ``test_mode``, faults on their enable pins are not observed by scan.
     - low
     - Accepted for releases 1.2 to 1.5: the enable registers are in the
       chains and are captured, and only the gates' own enable pins are lost.
       From release 2.0 the always-on, host, run and BIST controller gates
       take their test enable from ``scan_en`` (Revision B changes).
     - not covered up to release 1.5. From release 2.0
       ``check-root-gates`` and ``check-root-gates-bad``
   * - G8
     - The reviewed text said DONE and the interrupt sit behind the gate,
       which read as the pins being on ``core_clk``.
     - low
     - The plan now says that the DONE and interrupt levels are core
       registers behind the host gate and that the pins are driven from the
       load domain's synchronizers, as before.
     - sign-off crossings and slack in func

   * - C18
     - The base layout has no spare cells, so once its base layers are made
       no change can be made in metal alone, and any functional change
       costs a full mask set.
     - medium
     - Release 1.3 places 175 spare groups (a scan flop, NAND, NOR,
       AND-OR-invert, multiplexer, inverter and two ties) after global
       placement, and release 1.4 makes the first change, the packet-error
       interrupt, in metal alone on them.
     - ``make check-spares`` on the routed layout, sign-off of
       ``octans_eco1`` with its frozen check
   * - C19
     - The capture simulation left 126 captured bits unknown in both runs
       (32 in release 1.1), which hides the faults behind them.
     - low
     - All 126 were SRAM read data: the capture run started with no reset
       and every SRAM held the model's unknown words. The capture bench now
       resets the chip and clears the SRAMs by BIST first, and the
       comparison fails on any unknown captured bit. No source in the
       design remains.
     - ``check-capture`` (0 unknown bits), ``check-capture-unknowns-bad``
   * - R1
     - The ECO's testbench would exceed twelve runs: the bench has twelve,
       sign-off allows twelve, and the plan had the patch add a run.
     - high
     - The bench patch extends the ``load_port``, ``resets`` and
       ``soft_reset`` runs and adds none.
     - sign-off design and bench checks of ``octans_eco1``
   * - R2
     - Nothing tied the ECO's start to the base that was made: a later
       change of the synthesis script, a tool version or the fill would give
       another base, and the frozen check would still pass against it.
     - high
     - Release 1.3 commits a digest of its base (cells with place and
       orientation, fill included, and each front-end GDS layer), and make
       stops the ECO when the rebuilt start or the ECO's GDS differs.
     - ``make eco1-start`` and ``eco1-digest-check``, ``base-digest-bad``
   * - R3
     - The placed-design checks in CI would fail on spare flops, which are
       unstitched and unclocked.
     - medium
     - The floorplan, constraint and scan chain checks leave out exactly the
       cells named ``spare_*``, with the reason in each script.
     - ``check-spare-exclusions-bad`` (a real unstitched and a real
       unclocked flop still fail)
   * - R4
     - CI left out the ECO level's mutants, coverage and early run, and two
       serial levels double CI's time.
     - medium
     - CI runs the function checks and ``--early`` of both levels side by
       side.
     - CI, timed in a fresh clone (``runs/ci_trials.rst``)
   * - R5
     - Bit 2 of IRQ_ENABLE was given the chip reset while bits 0 and 1 take
       the soft reset too, so after a soft reset with 7 written it would
       read 4 and the next rejected packet would raise ``irq``.
     - medium
     - Bit 2 takes the reset of bits 0 and 1, the core reset, which the
       chip reset and the soft reset both assert.
     - patched bench: IRQ_ENABLE reads 0 after a soft reset and after a chip
       reset with 7 written
   * - P1
     - A ten-gate fix needs two or three groups, and the cover holds only
       the nearest group to 100 um. At the point farthest from a group the
       second group can be 150 to 200 um away.
     - high
     - The plan now states what the layout gives: every kind within 110 um
       of every cell (106 um measured), and a fix of ten gates drawn from
       the two or three nearest groups. A twofold cover would take about
       2.4 times the groups and 0.95 points of utilization, outside the
       band, and the outline is the specification's.
     - ``make check-spares`` (nearest spare of each kind). The distance to
       the second group is not checked.
   * - P2
     - The ECO's register keeps its spare name, and the checks leave out
       ``spare_*``, so its next-state logic could go unproved.
     - high
     - Sign-off's equivalence matches registers by function, not by name,
       and proves the used spare flop equal to IRQ_ENABLE bit 2. The own
       checks leave out spares by name only where a cell is off the chains
       or unclocked, and ``check-spares`` takes the used spares as used.
     - sign-off equiv of ``octans_eco1`` (6 of 6 items), and a planted
       mutant of the ECO's layout (the spare multiplexer's inputs swapped in
       the DEF), on which equiv fails: ``irq`` and ``reg_read_data[2]``
       differ and the spare flop finds no partner (``runs/release_1_4.rst``)
   * - P3
     - The interrupt term was read as joining a ``load_clk`` register with
       no synchronizer.
     - high
     - It joins the D input of the control unit's ``irq`` register on the
       core clock, whose level crosses to ``load_clk`` through the
       synchronizer that bits 0 and 1 already use. The plan says so.
     - sign-off crossings of ``octans_eco1``
   * - P4
     - It was not clear that CLEAR_IRQ clears PACKET_ERROR, so ``irq``
       might stay asserted after CLEAR_IRQ with bit 2 set.
     - medium
     - PACKET_ERROR is sticky and cleared by CLEAR_IRQ in the base, as the
       interface specification gives it, and the source is that bit, so
       ``irq`` falls with it.
     - patched bench, ``load_port`` run (CLEAR_IRQ with bit 2 set)
   * - P5
     - A synchronous soft reset would leave bit 2 set after SOFT_RESET.
     - medium
     - Bits 0 and 1 take the core reset asynchronously, and the soft reset
       asserts it, so bit 2 on the same reset net clears with them (R5).
     - patched bench, ``soft_reset`` and ``resets`` runs
   * - P6
     - The plan relies on the write enable and address decode of
       IRQ_ENABLE surviving synthesis as nets.
     - medium
     - They are nets of the base netlist, which the digest freezes. The
       ECO script finds each by name and driver and stops if either is
       missing, and the equivalence proof covers what it builds on them.
     - ``make eco1-layout``, sign-off equiv
   * - P7
     - Removing and rerouting the whole host clock leaf and reset nets
       changes their delays on paths that the ECO does not touch, and a
       hold miss could not be mended with new cells.
     - medium
     - Accepted: the router reroutes whole nets whose pins changed. The
       ECO's sign-off times every mode at every corner, and the record of
       release 1.4 gives the new paths' slack.
     - sign-off slack and clocks of ``octans_eco1``
   * - P8
     - The gating share with spare flops counted as ungated had no figure.
     - medium
     - ``check-gating`` counts them as ungated and gives the share.
     - ``check-gating`` on release 1.3 and the ECO (release records)
   * - P9
     - The digest might pass a resize, miss a changed script or tool, or
       be overwritten.
     - medium
     - The cell listing holds each cell's master, place and orientation,
       and the layers are hashed flat, so neither hierarchy nor names
       matter. Any rebuilt base that differs stops the ECO with the layers
       and tiles that differ. The committed digest is compared, never the
       rebuilt one. Tool versions are not in the digest.
     - ``base-digest-bad``
   * - P10
     - An ECO route could break an antenna rule with no room for a diode,
       or a new fill could move the front-end fill.
     - medium
     - The ECO adds no cell. The fill of Activ and GatPoly depends only on
       the die and the cells (read in the fill script, and tried on a copy
       with its metal removed), and the digest compares every front-end
       layer, Cont included, on the ECO's GDS.
     - ``eco1-digest-check``, sign-off antenna, ``check-keepout`` on the
       ECO's GDS
   * - P11
     - Soft mouths would let later repairs fill the lane channel mouths.
     - medium
     - The mouths keep their density limit and are cut only round the
       groups that stand in them.
     - release 1.3 layout, ``make congestion-map``
   * - P12
     - The ECO's gate simulations could run on the resynthesized netlist
       rather than the ECO's own.
     - medium
     - The own checks and sign-off's gate simulation run on the netlist of
       the ECO's layout. The resynthesized netlist serves only as the
       reference of the equivalence proof.
     - ``make eco1-checks``
   * - P13
     - The plan's reason for leaving spare flops without dont_touch read as
       a contradiction, and a later step could remove them.
     - low
     - The text now says that a dont_touch register stops the tree builder
       even with its clock on a tie, and ``check-spares`` counts every kind
       of every group on the routed layout.
     - ``make check-spares``
   * - P14
     - The ECO's new register is off the scan chains, so its logic is not
       tested by scan.
     - low
     - Accepted for release 1.4, whose test program stayed as it was.
       Fixed in release 1.5 (C22).
     - see C22
   * - P15
     - Utilization had little margin and its denominator was not stated.
     - low
     - The plan gives the figure over the core less the keep-out, as
       ``check-utilization-routed`` does, with 5,700 um2 of room left.
     - ``check-utilization-routed``
   * - C20
     - Releases 1.3 and 1.4 were signed off with ``--record`` but never ran
       ``make release``, the second sign-off of the same build against the
       committed record, so neither passed its release bars.
     - medium
     - Release 1.5 runs ``make signoff`` from a clean checkout and then
       ``make release`` on the same build. The release run first shows that
       every stage of both levels is up to date (``release-built``) and
       rebuilds none.
     - record and release runs of release 1.5
   * - C21
     - Three mutants of sign-off's draw survive the bench at both levels:
       the load hold's clear stuck at its own value, a bank read enable left
       on during the S2/S8 bypass, and bit 0 of the run gate's linger count
       inverted. Two had no test at all.
     - medium
     - The bench's bank SRAM model reports a read of the address that the
       other port writes at the same edge, and the ``collisions`` and
       ``halt`` runs fail on the read enable mutant. ``check-gates`` is the
       linger mutant's test. The load hold mutant was to be proved equal to
       the design at the ports, but the equivalence checker found it not
       equivalent at ``load_ready``, which rises one ``load_clk`` cycle early
       after each soft reset. Up to release 2.0 the ``soft_reset`` run checks
       that time. From release 2.1 the drain step leaves that time above the
       check's 16 cycles with the mutant too, and ``check-reset-order``
       checks the release order and window of the two resets instead.
     - sign-off mutants at both levels, ``bench-collision-bad``,
       ``check-reset-order-bad`` (``bench-load-hold-bad`` up to release
       2.0), ``check-gates-bad``, ``load-hold-proof``
   * - C22
     - The register that ECO 1 built from a spare flop is on no scan chain
       (formerly P14).
     - medium
     - The revised ECO stitches it, in metal and via layers, between two
       neighbours on the host clock branch of the nearest chain, with its
       scan enable from the ``scan_en`` tree. The chain grows to 1,495
       flops, and the ECO's layout step writes its own chain report.
     - ``check-scan`` and ``check-eco-register`` on the ECO's layout,
       ``eco1-scan-bad``
   * - C23
     - The ECO's layout script found the IRQ_ENABLE write enable and address
       decode by synthesized net names.
     - low
     - The script traces each from the register or port that it serves,
       and the revised ECO makes the same connections as release 1.4 apart
       from the scan stitch.
     - ``make eco1-layout`` and its connection comparison
   * - C24
     - Sign-off's logic-cell count fell by 79 on the ECO's layout with the
       same placed cells.
     - low
     - The cause is given in the record of release 1.5.
     - release 1.5 record
   * - C25
     - The base's tool versions were frozen in the tools guide but checked
       nowhere, so a new version showed only as a digest mismatch after a
       full rebuild.
     - low
     - The base rebuild stops at its start, with a message that names the
       step, when an installed version differs from the frozen one.
     - ``tool-versions``, ``tool-versions-bad``
   * - R6
     - The record run and the release run each signed off two levels one
       after the other, about 87 minutes a level at 8 threads, which with
       the build and the checks does not fit twice into an eight-hour
       working day of the build machine.
     - high
     - The two levels sign off side by side at 7 threads each, the own
       checks and the hand-off run beside the release sign-off, and both
       runs keep one layout thread count.
     - timed record and release runs of release 1.5
   * - R7
     - The ECO's make step copied the base's chain report, so the scan check
       of a stitched ECO would trace 1,495 flops on a chain reported with
       1,494, and with every ``spare_*`` flop left out it would expect 5,976
       flops on chains and find 5,977.
     - high
     - The ECO's layout step writes its own chain report, and the ECO's
       chain check leaves out exactly the spare flops that no ECO uses.
     - ``check-scan`` on the ECO's layout, ``eco1-scan-bad`` (the same ECO
       without the stitch)
   * - R8
     - A bench check of the run gate's enable inside the design would fail
       sign-off's design check and stop every gate-level run, since the
       netlists are flat. The bank mutant survived because the model
       answered a collision with a random word that the bypass discards.
     - medium
     - No bench check reaches inside the design. The bank SRAM model reports
       the collision as an error once the bench's first reset has acted, and
       the capture check runs without it.
     - sign-off mutants, ``bench-collision-bad``
   * - R9
     - The linger mutant keeps the run gate open at idle, about 9% of full
       load against the 6% target, so a port equivalence proof would call a
       broken target harmless.
     - low
     - ``check-gates``, which fails on exactly this mutant, is its test. Only
       the load hold mutant goes to an equivalence proof.
     - ``check-gates``, ``check-gates-bad``
   * - C26
     - Two committed records named folders of the build machine instead of
       folders relative to the checkout, as C14 had found in two other
       files: the header of ``eco/eco1/connections_1_4.txt`` and the macro
       check's error lines in ``runs/signoff_1_5_record_1.txt``.
     - low
     - ``eco/eco1/connections.py`` names the DEF relative to the checkout,
       under ``build/`` when it lies in the build folder (``--build`` names a
       build folder elsewhere), and stops before writing when it can do
       neither. No make target or script writes the verdict excerpts of
       ``runs/signoff_1_5_record_*.txt``, so their paths were corrected in
       the file. Both records now name ``build/``, with every figure
       unchanged.
     - the listing written again from the ECO layout of the release 1.4
       record run, equal to the committed one byte for byte, and a search of
       ``runs/`` and ``eco/`` for folders of the build machine (none left)
   * - C27
     - R6 measured the record and release runs against a time budget that
       it did not state.
     - low
     - R6 now measures them against an eight-hour working day of the build
       machine.
     - R6
   * - R10
     - A second gate level on the SRAMs' BIST clocks would cut the worst
       path where sign-off cannot see it. The plan hung the eleven BIST clock
       gates below the BIST controller gate. The kit's Liberty gives the
       SRAM's read data an arc from ``A_CLK`` alone, so sign-off's bist mode
       times the compare path from the functional clock (bank 7's read data
       to ``u_bist.fail[10]``, +0.226 ns, the worst setup path of release
       1.5). A real BIST read launches on ``A_BIST_CLK``, which would pass
       two gates against the comparator's one and arrive about 0.2 to 0.3 ns
       later at slow, and sign-off would still pass.
     - medium
     - The eleven BIST clock gates move to the hub beside the other
       root-level gates. Their long branches then stop at idle, and each
       SRAM's BIST clock stays one gate below the trunk. The clock report
       lists each SRAM's BIST clock arrival beside its functional clock
       arrival, and the BIST runs with delays at three corners cover the
       compare path, with the BIST read delay taken from the functional
       clock's arc (an estimate).
     - ``make clock-report`` (SRAM BIST clock table), ``check-bist-sdf`` at
       three corners
   * - R11
     - Nothing made the flow reach the +0.20 ns setup target, and nothing
       checked it. The flow repaired setup to a margin of 0.05 ns, and
       release 1.3's base came out at +0.103 ns at sign-off. Revision B
       synthesizes the register file's read data again, so a base between
       +0.05 and +0.20 ns would be left alone, and the specification's limits
       pass it at 0 ns.
     - medium
     - The flow repairs setup to a margin of 0.30 ns, because sign-off read
       release 1.3's setup 0.07 ns below the flow's last figure. The sign-off
       configuration of ``octans`` holds +0.20 ns of worst setup slack at
       slow in func and bist as goals
       (``setup_slack_func_slow_1p08V_125C_ns``,
       ``setup_slack_bist_slow_1p08V_125C_ns``), and the record gives the
       utilization after repair against the 52.5% ceiling.
     - those goals in the record and release runs of release 2.0

The review also raised, without a case that showed a fault: a constraint
readout during BIST and a state clear in the cycle of a commit (both refused
by the register file, as the interface guide says), registers behind the run
gate that run freely (the random generator steps only on an issue and is
loaded by START), a load packet never ended (it keeps the host gate open,
which is the loader's state and not idle), and SRAM accesses during scan
shift (unchanged from release 1.1, covered by the scan simulations).

Revision B changes
==================

Revision B (release 2.0) is a new base layout, and these are its changes
from release 1.5. It has no record yet, so every figure below is from an
earlier release.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Change
     - Reason
     - Test
   * - ECO 1 in the RTL: IRQ_ENABLE bit 2 enables the packet-error
       interrupt source in the control unit.
     - It is the interface of release 1.4, which releases 1.4 and 1.5
       shipped in the metal layers of the release 1.3 base. A new base
       carries it in its own logic.
     - the testbench with the ECO 1 bench patch applied (``load_port``,
       ``resets``, ``soft_reset`` and ``spi`` runs)
   * - The eleven BIST clock gates are placed at the hub beside the other
       root-level gates, so each SRAM's BIST clock (``A_BIST_CLK``, and
       ``B_BIST_CLK`` on the banks) is one gate below the trunk, as the BIST
       comparator's registers are.
     - In the idle breakdown by branch of release 1.2 (the clock gating
       trial, second layout), the tap that fed the eleven gates beside their
       SRAMs drew 0.33 mW. Hanging them below the BIST controller gate
       instead would hide a late BIST read from sign-off (R10).
     - ``make clock-report`` (SRAM BIST clock table), ``check-bist-sdf`` at
       three corners
   * - A root gate on the load clock (``u_core.u_load_clock_gate``) drives
       the word assembly and the FIFO write side with its sixteen entry
       gates. Its enable comes from free-running registers (the low byte's
       valid, the stop sequence of a soft reset and a linger of four edges,
       full after reset). The DDR capture flops, ``load_ready``, the ``done``
       and ``irq`` pin registers, their synchronizers and the reset
       synchronizer stay on the free-running load clock.
     - Release 1.5 draws 0.76 mW of its 2.346 mW of idle standard-cell power
       in the load domain (power reports of the hand-off in its release
       run), and the word assembly and the FIFO write side need not run at
       idle.
     - ``check-gates`` (the gate passes every edge that a word needs and
       none at idle), ``check-gates-load-bad``, bench runs ``load_port`` and
       ``soft_reset`` (a soft reset at every phase of ``load_clk`` against a
       continuous stream), and the idle power of ``make check-power``
   * - The always-on, host, run and BIST controller gates take their test
       enable from ``scan_en`` instead of ``test_mode``, so capture passes
       each gate's pulse only when its enable, loaded by shift into the
       clock control, is high.
     - G7, accepted as open in release 1.5: faults on the enable pins of
       those four gates were not observed in capture.
     - ``check-root-gates``, ``check-root-gates-bad``
   * - The spare groups are kept off the wires of the worst register paths.
     - Release 1.3's groups lengthened the wire of the register file's read
       data bit 2 and cut setup at slow from +0.424 to +0.103 ns.
     - sign-off's setup goals at slow (R11), ``make check-spares`` (every
       kind within 110 um)
   * - The last buffers of the ``scan_en`` tree drive at most seven loads.
     - ECO 1's register filled its leaf net to eight loads, the kit's
       limit, so a later ECO register would have to tap another net. The
       seven leave room for one.
     - not checked. The floorplan check holds every net of the tree to
       eight loads, not its leaves to seven.

Checked and found sound
=======================

The first review also worked through the forwarding lag, the nine-cycle
issue-to-commit latency, the minimum problem size of 16, the field split of
the membership memories, the pad count and rows, the macro and cell area
against 52% utilization, the membership SRAM read timing, the accept loop, the
DDR window, the half-load power estimate and the IR-drop arithmetic, and found
no fault in them.
