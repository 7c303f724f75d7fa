=====================================
Idle power of release 1.1 by branch
=====================================

Release 1.1 met the 15% idle target of its time with 12.0% (6.86 of 56.96 mW),
but most of that was clock power that served nothing while the annealer was
halted. Before the release 1.2 clock gating was designed, the release 1.1
layout was rebuilt from its commit (``make gds``, same DEF as the release) and
its three power windows were run again (``make check-power``), which gave the
release's figures to the last digit. ``make power-branches``
(``checks/power_branches.py``) then split each window's standard-cell power by
clock branch and by unit. It traces every register's clock pin back to its
port and names the branch by the first root-level gate or tap below the trunk.
A branch's clock cells are the buffers, gates and muxes on its clock nets, and
its registers' figure is their internal power, which at idle is their clock
pin. The tables below are copied from its output.

By clock branch
===============

::

   idle: standard cells 6.860 mW
   branch                       registers clock cells  registers      sum  share
   rest branch                       2222       4.203      0.811    5.014  73.1%
   load tree                          343       0.256      0.481    0.737  10.7%
   trunk and hub                        0       0.482      0.000    0.482   7.0%
   accept branch                      255       0.420      0.035    0.455   6.6%
   lane 2 gate                        378       0.000      0.002    0.002   0.0%
   SPI tree                           119       0.001      0.001    0.002   0.0%
   lane 0, 1, 3 to 7 gates (each)     378       0.000      0.000    0.000   0.0%
   membership clock gate                0       0.000      0.000    0.000   0.0%
   all branches                      5963                           6.693  97.6%

   half load: standard cells 36.050 mW
   branch                       registers clock cells  registers      sum  share
   rest branch                       2222       5.342      3.523    8.865  24.6%
   lane 0 to 3 gates (each)           378   0.80-1.00  2.67-2.73   3.52-3.73  9.8-10.3%
   accept branch                      255       0.985      1.546    2.531   7.0%
   load tree                          343       0.256      0.478    0.733   2.0%
   trunk and hub                        0       0.505      0.000    0.505   1.4%
   membership clock gate                0       0.109      0.000    0.109   0.3%
   lane 4 to 7 gates (each)           378       0.000  0.000-0.014 0.000-0.014  0.0%
   all branches                      5963                          27.151  75.3%

The rest branch held the registers that had no root-level gate, by unit:
sequencer 842, register file and run control 804, loader 348, BIST
controller 82, core side of the SPI slave 77, adder tree 26, load FIFO read
side 20, reset control 17 and six of the accept unit. Most of them sat behind
leaf gates that synthesis inferred, whose registers saw no edge at idle, but
the 4.2 mW of clock cells above those leaf gates ran at 115 MHz throughout.
The accept branch (253 accept and two sequencer registers) had no gate.

By unit
=======

Logic cells are counted in the unit of the first register that they feed::

   idle
   unit                         clock cells  registers    logic      sum
   clock tree                         5.362      0.000    0.000    5.362
   u_load_fifo                        0.000      0.403    0.031    0.433
   u_load_capture                     0.000      0.150    0.068    0.219
   u_spi_slave                        0.000      0.187    0.000    0.188
   u_loader                           0.000      0.136    0.000    0.136
   u_adder_tree                       0.000      0.131    0.000    0.131
   u_bist                             0.000      0.126    0.000    0.126
   u_control                          0.000      0.081    0.000    0.081
   u_reset_control                    0.000      0.070    0.000    0.070
   u_accept                           0.000      0.035    0.000    0.036
   lanes and banks                    0.000      0.004    0.031    0.035
   u_sequencer                        0.000      0.012    0.010    0.022

Registers that must run at idle
===============================

While the annealer is halted, ``core_clk`` must reach only the registers that
notice work arriving from outside, because everything else changes only in
answer to them. In the release 1.2 RTL these are the 119 registers behind the
always-on gate:

=====================================  =========  ====================================================================
Registers                              Count      Why they run
=====================================  =========  ====================================================================
SPI slave, core side                   77         request synchronizer and edge detect (4), the access registers that
                                                  the register file reads (40) and the read data held for the SPI side
                                                  (32), and the dropped-access flag (1): a register access over SPI
load FIFO write pointer synchronizer   10         a load word
reset control                          17         reset synchronizers (6) and the soft reset sequence (11), which must
                                                  run while the core is held in reset
clock control                          15         the three gate enables and their counts
=====================================  =========  ====================================================================

The loader, the register file, the run state and the DONE and interrupt
levels are not among them. Each changes only after a register access, a load
word, a run or BIST has opened its gate, and each gate stays open for eight
edges after its last activity, which covers the one-cycle pulses and the
interrupt level that follow. The load domain (343 registers at 50 MHz) keeps
its clock: its capture registers must sample the first word of a packet, and
its tree and registers drew 0.74 mW at idle, of which 0.40 mW was the FIFO
storage registers' internal power with their entry gates closed. Gating it
between packets would lose the first beat, because ``load_valid`` is sampled
on the same edges, so it is left running.

The table shows that the rest and accept branches, 5.47 mW together, were the
target, and that a design which stops them and keeps the trunk, the load tree
and a small always-on branch should land near 3% of full load.
