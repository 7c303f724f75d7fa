=============================
Power and IR-drop reports
=============================

``make power-reports BUILD=/var/cache/octans/power FLOW_DIR=build/flow
THREADS=3`` ran on the routed layout of the release sign-off run
(``build/flow/final.def``, the layout that ``release_signoff.rst`` judged). It
took 6 minutes and ended with ``power reports: PASS``. Power is at
typ_1p20V_25C with parasitics extracted from the routed wires. SRAM power comes
from the kit's typical-only Liberty model, so every figure below that includes
the SRAMs (core and total power, and the IR drops, which rest on the total) is
an estimate.

Workloads
=========

Each workload is a run of the top-level testbench on the layout netlist. The
activity is taken over the window that ``doc/checks.rst`` describes, which
leaves out the loading and the readout.

==========  =============  ===========================  ===========  ========  =====
Workload    Bench run      Window                       Netlist run  Activity  Power
==========  =============  ===========================  ===========  ========  =====
full load   ``workload``   16.4 us, 1,886 core cycles   20 s         65 s      68 s
half load   ``half_load``  16.4 us, 1,888 core cycles   13 s         40 s      55 s
idle        ``idle``       39.0 us, 4,485 core cycles   16 s         7 s       46 s
==========  =============  ===========================  ===========  ========  =====

Full load enables all eight banks and half load banks 0 to 3. The times are
wall-clock times of the netlist simulation, of the move of its activity to the
cell pins and of the power analysis with its extraction.
The full-load case accepts every candidate (``candidates_per_cycle 1.000000``).
The idle window holds a loaded problem that was never started, with all clocks
running, so the anneal is at rest rather than halted in mid-run.

Results
=======

===========  ==========  ==========  ========  ========  ========  =======  =======
Workload     Std. cells  Clock tree  SRAMs     Core      Total     VDD      VSS
===========  ==========  ==========  ========  ========  ========  =======  =======
full load    56.39 mW    13.87 mW    77.37 mW  133.76    133.84    13.5 mV  11.5 mV
half load    35.65 mW    10.40 mW    42.60 mW  78.25     78.33     9.2 mV   8.7 mV
idle         6.83 mW     5.37 mW     0.00 mW   6.83      6.91      1.5 mV   1.4 mV
1.25 x full                                              167.30    16.9 mV  14.4 mV
===========  ==========  ==========  ========  ========  ========  =======  =======

Standard-cell power includes the clock tree. SRAM, core and total power and
the drops are estimates.

=============================================================  ============  =============
Target of the specification                                    Limit         Result
=============================================================  ============  =============
idle standard-cell power against full load                     15%           12.1%
half-load core power, SRAMs included, against full load        65%           58.5%
chip selects at idle                                           none          none
chip selects of banks 4 to 7 at half load                      none          none
VDD drop at 1.25 times full-load power                         2%            1.41%
VSS drop at 1.25 times full-load power                         2%            1.20%
=============================================================  ============  =============

From ``build/power_reports/workload.txt``::

  Standard cells by clock domain (clock tree included)
                       cells   internal  switching    leakage   total mW
    core_clk           38823     38.689     16.833     0.0088     55.530
    load_clk             967      0.706      0.155     0.0004      0.861
    spi_clk              346      0.002      0.000     0.0001      0.002

  Clock tree, its cells and the nets they drive
    buffers and inverters of core_clk    1928      6.164      6.129     0.0006     12.294
    clock gates of core_clk              541      1.223      0.130     0.0002      1.353

  Static IR drop at 133.842 mW of instance power, fed at the 12 supply-pad feed points
    VDD  worst  13.50 mV (1.13%), average 10.20 mV, at (1499.5, 1092.0) um, clkbuf_leaf_71_core_clk_tap_rest13146
    VSS  worst  11.50 mV (0.96%), average  8.35 mV, at (1466.4, 1202.0) um, FILLER_223_2311

The eight lanes take 4.0 to 4.6 mW each, the sequencer 3.1 mW and the
acceptance unit 2.5 mW. Of the 43,800 logic cells, 8,006 belong to a unit by
their name and 35,780 by their nearest named neighbour, so the split between
neighbouring units is approximate. Each bank SRAM has ``A_MEN`` asserted for
92 to 97% of the full-load window and ``B_MEN`` for all of it. The worst drop
of both rails lies near the middle of the die, in the standard-cell rows
between the SRAMs, farthest from the feed points at the edges
(``build/power_reports/ir_full_load.png``).

Two totals at full load
=======================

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

- The drop at full load is 13.5 mV here and 12.5 mV in sign-off at nearly the
  same power. Sign-off sets the kit's layer and via resistances and feeds the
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
- The lead's closing layout has not been run. The reports name the layout
  they read in their first lines.
