=============================
Power and IR-drop reports
=============================

``make power-reports`` ran on the closing layout in the clone of the release
run (``release_1_0.rst``, layout of commit 35b7f7a, scripts of commit
2d1852f) as part of ``make handoff``. It ended with ``power reports: PASS``.
Power is at typ_1p20V_25C with parasitics extracted from the routed wires.
SRAM power comes from the kit's typical-only Liberty model, so every figure
below that includes the SRAMs (SRAM, core and total power, and the IR drops,
which rest on the total) is an estimate.

Workloads
=========

Each workload is a run of the top-level testbench on the layout netlist. The
activity is taken over the sustained window of the run, which leaves out the
loading and the readout and 500 ns at each end.

==========  =========================================  ===========================
Workload    Bench run and job                          Window
==========  =========================================  ===========================
full load   ``workload``, first job, all eight banks   16.4 us, 1,886 core cycles
half load   ``half_load``, banks 0 to 3                16.4 us, 1,888 core cycles
idle        ``idle``, problem loaded, not started      39.0 us, 4,485 core cycles
==========  =========================================  ===========================

The full-load case accepts every candidate (``candidates_per_cycle 1.0``).
The idle window holds a loaded problem that was never started, with all
clocks running, so the annealer is halted but not in mid-run.

Results
=======

===========  ==========  ==========  ========  ========  ========  =======  =======
Workload     Std. cells  Clock tree  SRAMs     Core      Total     VDD      VSS
===========  ==========  ==========  ========  ========  ========  =======  =======
full load    57.06 mW    14.06 mW    77.37 mW  134.43    134.49    13.9 mV  11.3 mV
half load    36.01 mW    10.50 mW    42.60 mW  78.61     78.67     9.1 mV   8.7 mV
idle         6.85 mW     5.28 mW     0.00 mW   6.85      6.91      1.8 mV   1.6 mV
1.25 x full                                              168.12    17.4 mV  14.1 mV
===========  ==========  ==========  ========  ========  ========  =======  =======

Standard-cell power includes the clock tree. Core and total are in mW.

=============================================================  ============  =============
Target of the specification                                    Limit         Result
=============================================================  ============  =============
idle standard-cell power against full load                     15%           12.0%
half-load core power, SRAMs included, against full load        65%           58.5%
chip selects at idle                                           none          none
chip selects of banks 4 to 7 at half load                      none          none
VDD drop at 1.25 times full-load power                         2%            1.45%
VSS drop at 1.25 times full-load power                         2%            1.18%
=============================================================  ============  =============

From ``build/power_reports/workload.txt``::

  Totals by group (timer)
                     internal  switching    leakage   total mW
    Sequential         27.648      3.153     0.0042     30.805
    Combinational       4.314      7.877     0.0046     12.195
    Clock               7.392      6.668     0.0009     14.061
    Macro              77.365      0.000     0.0025     77.368
    Total             116.746     17.733     0.0122    134.492

  Static IR drop at 134.492 mW of instance power, fed at the 12 supply-pad feed points
    VDD  worst  13.90 mV (1.16%), average 10.00 mV, at (1585.9, 1194.5) um, FILLER_220_2555
    VSS  worst  11.30 mV (0.94%), average  8.25 mV, at (1232.2, 1304.4) um, _42568_

The eight lanes take 3.9 to 4.6 mW each, the sequencer 3.1 mW and the
acceptance unit 2.6 mW. Most logic cells have no hierarchical name and are
given the unit of their nearest named neighbour, so the split between
neighbouring units is approximate. At full load each bank SRAM has ``A_MEN``
asserted for 92 to 97% of the window and ``B_MEN`` for all of it, and each
membership SRAM for all of it. The worst drop of both rails lies in the
middle of the die, in the spine between the SRAM columns, farthest from the
feed points at the pads (picture below, both rails, 0 to 13.9 mV).

.. image:: ir_full_load.png

The feed points are the twelve where the grid meets the VDD and VSS pads, as
``signoff/octans.toml`` gives them. Sign-off's own IR check on the same layout
gave 1.07% (12.8 mV) at its 135.3 mW (``release_1_0.rst``); this report feeds
20 um squares at the same points where sign-off feeds the pads' pin boxes,
and sign-off sets the kit's layer resistances itself, which was not traced
further.

Two totals at full load
=======================

This comparison was made on the release layout of the 2,640 um die
(``release_signoff.rst``), where the difference was first seen. On the
closing layout the own check gives 134.43 mW and sign-off 135.34 mW.

Sign-off gave 134.4 mW for the full-load workload and ``check-power`` gave
125.3 mW (``own_checks.rst``). The breakdowns show where they part:

==========================  ========  ==============  ==============
Part                        Sign-off  Own, before     Own, after fix
==========================  ========  ==============  ==============
standard cells, internal    39.47     39.28           39.40
standard cells, switching   18.61     8.61            16.99
SRAMs                       76.19     77.37           77.37
pads                        0.09      0.03            0.08
total                       134.37    125.30          133.84
==========================  ========  ==============  ==============

All values are in mW. The switching power of the standard cells was half that
of sign-off. ``checks/power.tcl`` extracted the routed wires but never handed
them to the timer, which takes them only from a SPEF file, so the switching
power of the own check counted pin loads alone. The script now writes the
extraction to a SPEF file and reads it back. The own figure then rises to
133.84 mW, and reading the sign-off SPEF of the typical corner
(``build/signoff-release/parasitics/typ_1p20V_25C.spef``) in its place gives
the same 133.84 mW, so both extractions agree.

The other suspects were ruled out by comparing both runs' settings. Both use
typ_1p20V_25C, the kit's typical-only SRAM Liberty (sign-off's copies change
only the timing type of one or two arcs), the routed clock tree and zero-delay
activity, so neither counts glitches. The remaining 0.5 mW (0.4%) has two
known sources that were not measured one by one: sign-off averages the whole
window from START to the end of the schedule, where this check leaves 500 ns
out at each end, and sign-off sets each pin's toggle rate and duty from its own
simulation, where this check reads a dump. The SRAM internal power differs by
1.2 mW and the standard cells by 1.7 mW in opposite directions.

Every target of ``check-power`` and ``power-reports`` rests on the own
figures (133.84 mW at full load after the fix). The two ratio targets hardly
moved (idle from 11.5% to 12.1%, half load from 57.9% to 58.5%), because the
missing wire load scaled all three workloads alike. The IR check of this
target feeds 1.25 times 133.84 mW into the grid. The IR figure of sign-off
(1.04%, 12.5 mV) rests on its own 134.4 mW.

Open points
===========

- The drop at full load was 13.5 mV here and 12.5 mV in sign-off at nearly
  the same power on the release layout of the 2,640 um die, and is 13.9 mV
  against 12.8 mV on the closing layout. Sign-off sets the kit's layer and via resistances and feeds the
  grid through the pads' pin boxes on their layers, where this check feeds
  20 um squares at the same points on the grid's top layer with the layout
  tool's own resistances. The difference was not traced further.
- The layout tool's own ``report_power`` gave 127.7 mW on the same layout,
  SPEF and dump, with 8.5 mW less sequential internal power than OpenROAD's
  timer. The power analysis therefore stays in OpenROAD, which sign-off also
  uses, and only the grid solution runs in the layout tool. The cause was not
  found.
- The split by unit is a heuristic for cells without a hierarchical name.
- The window figures were not rerun without the 500 ns margins, so the share
  of the remaining 0.5 mW that the window accounts for is not known.
- The reports name the layout they read in their first lines.

Release 1.1
===========

``make power-reports`` ran again on the release 1.1 layout (the same netlist
flow as the sign-off record of ``release_1_1.rst``, parasitics extracted at
the typical corner). ``ir_full_load.png`` is now the picture of this run::

  power reports: workload    cells mW  clock mW   SRAM mW   core mW  total mW  VDD mV  VSS mV
  power reports: full load     56.962    14.289    77.368   134.329   134.401   14.50   12.20
  power reports: half load     36.050    10.774    42.596    78.646    78.717    9.59    8.56
  power reports: idle           6.860     5.373     0.002     6.862     6.935    2.01    1.47
  power reports: x1.25 full                                           168.002   18.10   15.30
  power reports: pass  VDD drop at 1.25 times full-load power: 1.51% (18.10 mV) (target at most 2%)
  power reports: pass  VSS drop at 1.25 times full-load power: 1.27% (15.30 mV) (target at most 2%)
  power reports: PASS

Idle standard-cell power is 12.0% of full load and half-load core power
58.5%, as in release 1.0. Every figure that counts the SRAMs is an estimate.

Release 1.2
===========

``make power-reports`` ran in the hand-off of the release 1.2 run
(``release_1_2.rst``) on its layout. ``ir_full_load.png`` is now the picture
of this run::

  power reports: workload    cells mW  clock mW   SRAM mW   core mW  total mW  VDD mV  VSS mV
  power reports: full load     55.697    13.244    77.368   133.065   133.136   13.60   11.30
  power reports: half load     34.846     9.911    42.596    77.442    77.513    8.74    8.59
  power reports: idle           2.432     1.405     0.002     2.435     2.507    1.23    1.05
  power reports: x1.25 full                                           166.421   16.90   14.10
  power reports: pass  idle standard-cell power, share of full load: 4.4% (target at most 6%)
  power reports: pass  half-load core power with SRAMs, share of full load: 58.2% (target at most 65%)
  power reports: pass  VDD drop at 1.25 times full-load power: 1.41% (16.90 mV) (target at most 2%)
  power reports: pass  VSS drop at 1.25 times full-load power: 1.18% (14.10 mV) (target at most 2%)
  power reports: PASS

Idle standard-cell power fell from 6.860 mW (12.0% of full load) to 2.432 mW
(4.4%), of which the clock network is 1.405 mW (5.373 mW before). The idle
target is the specification's 6% from this release on. Half-load core power
is 58.2% of full load (58.5% before). Every figure that counts the SRAMs is an
estimate.

Releases 1.3 and 1.4
====================

``make power-reports`` ran on the release 1.3 record build (after the fix of
e746d0a, which reads the feed points through the configuration's includes)
and in the hand-off of the release 1.4 run on the ECO's layout.
``ir_full_load.png`` is now the picture of the release 1.4 run::

  workload    cells mW  clock mW   SRAM mW   core mW  total mW  VDD mV  VSS mV   (release 1.4)
  full load     55.397    12.823    77.368   132.765   132.837   13.60   11.50
  half load     34.598     9.587    42.596    77.194    77.266    8.89    8.67
  idle           2.346     1.325     0.002     2.349     2.422    1.01    0.90
  x1.25 full                                           166.047   17.00   14.40

Release 1.3 differs by 0.007 mW at full and half load and not at idle
(55.390, 34.591 and 2.346 mW of standard cells). Idle is 4.2% and half load
58.1% of full load, and the drop at 1.25 times full load is 1.42% on VDD and
1.20% on VSS in both. Against release 1.2 the idle clock network fell from
1.405 to 1.325 mW and full-load cells from 55.697 to 55.39 mW, with the
placement that the spare groups changed. Every figure that counts the SRAMs
is an estimate.
