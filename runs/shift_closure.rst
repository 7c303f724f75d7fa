=====================
Shift mode closure
=====================

The release run failed only in the scan shift mode::

  fail hold/shift/slow_1p08V_125C: -2.8329 ns, spi_mosi to u_core.u_spi_slave.shift[0]$_DFF_PN0_/D; 12 endpoints
  fail removal/shift/slow_1p08V_125C: -2.3059 ns, rst_n to u_core.u_spi_slave.access_data[27]$_DFFE_PN0P_/RESET_B; 141 endpoints
  fail removal/shift/fast_1p32V_m40C: -1.0418 ns, rst_n to u_core.u_reset_control.u_load_reset_sync.stage$_DFF_PN0_/RESET_B

There were three causes. The kit's Liberty checks the scan flops' ``D`` pin
with no condition on ``SCE``, so ``spi_mosi`` and the load inputs were timed
into ``D`` in shift, where the scan mux ignores ``D``. In shift ``rst_n``
reached the SPI and load resets through the synchronizer bypass against about
5.3 ns of clock latency through the test clock muxes. The flow held
``scan_en`` by case analysis and repaired hold in func alone, so no shift path
had had hold repair.

Fix
===

The Octans interface specification (Scan test) now gives the protocol: the
tester holds ``test_mode``, ``rst_n``, both functional clocks, ``spi_cs_n``
and every functional data input steady, and changes only ``scan_in`` and,
between shifts, ``scan_en``. The shift constraints hold each of those inputs
by case analysis with that reason, so no reset check and no ``D``-pin check
of a held input remains in shift, and ``scan_in`` keeps the tester's budget
of 0 ns to 10 ns. No false path was added. The scan simulation drives the
same protocol and fails if a held input moves.

From the clock tree on, the flow times six scenes, func, bist and shift at
the slow and fast corners, and repairs setup and hold in all of them. The
test modes are read only after the tree is built, so the tree builder does
not balance the test clock muxes' branches against the core. Hold repair then
put 7 to 10 delay cells in front of each of the three chain heads in the core
domain, which the final-netlist scan simulation with delays had shown taking
``scan_in`` one clock early (``final_netlist_scan.rst``).

Figures
=======

Sign-off's slack and electrical checks (``signoff run --only
slack,electrical``) on the release placement routed again with the new
constraints and repair, against the release run. Worst slack in ns:

=====================  ==================  ======================  ==========  =============
Mode, corner           Setup               Hold                    Recovery    Removal
=====================  ==================  ======================  ==========  =============
func and bist, slow    0.061 to 0.128      0.325 to 0.250          0.531       0.550
func and bist, fast    2.651 to 2.637      0.116 to 0.115          2.227       0.225
shift, slow            0.452 to 0.479      -2.833 to 0.250         no check    -2.306 to none
shift, fast            5.253 to 5.263      -1.242 to 0.115         no check    -1.042 to none
=====================  ==================  ======================  ==========  =============

The typical corner passed too (hold 0.184 ns in every mode), as did the
sdc, constrained, exceptions, crossings and clocks checks. The two shift
rows of ``signoff/pending`` covered nothing after that and were removed.

Open
====

The tightest shift margin is the setup of ``spi_miso`` (0.48 ns at slow):
the SPI registers on the inverted clock see ``core_clk`` 4.10 ns after its
port, because the test clock mux takes it from a leaf of the core tree.
``scan_en`` and the capture pulse are not timed in any mode. The protocol
changes ``scan_en`` only while ``core_clk`` is low and at least 10 ns from its
edges, and the capture is a single pulse with the held inputs unchanged. The
flow's own extraction puts about 1.85 pF on each pad-to-port net where
sign-off finds 0.23 pF, so the flow's ECO stage reports ``spi_miso`` failing
setup in shift by about 2.7 ns that sign-off does not see. Port paths are
judged from sign-off.
