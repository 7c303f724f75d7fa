============================
Clock report of release 1.2
============================

The tables below are the output of ``make clock-report`` (``flow/clock_report.tcl``
and ``scripts/clock_skew.py``) on the release 1.2 layout, read with the SPEF of
its release sign-off run (``release_1_2.rst``), copied here unchanged. Each
figure is the mean of the early and late arrival of the active edge at a
register's clock pin, in ns from the clock's port. Registers on an inverted
clock are counted from the falling edge. The func tables hold for bist too. The
test tables give ``core_clk`` through the test clock muxes, with each domain's
offset from the core domain's mean, which paths between domains see in shift
and capture. Each root-level gate of ``core_clk`` is a branch, the always-on
gate among them. The last group, which the script still labels "lane and
membership gates", holds the clock inputs of all thirteen root-level gates at
the hub.

The skew here is the spread of those means over a domain or branch.
Sign-off's ``clock_skew_ns`` of the same run, 1.110 ns, is its own figure over
all registers and is not computed the same way. Every gated branch's mean lies
within 3.16 to 3.31 ns at slow, while the gates' own clock inputs spread over
0.74 ns: the tree builder delays the shallow branches ahead of their gates to
balance the registers. The always-on branch spreads most (2.99 to 4.10 ns),
because its 119 registers lie in the north strip, beside the FIFO and at the
hub.

::

   Mode func, corner slow: parasitics SPEF build/signoff-full/parasitics/slow_1p08V_125C.spef
   Arrival of the active edge in ns, mean of early and late, inverted clocks from the falling edge
   By domain
     group                                                       sinks      min     mean      max     skew
     core                                                         5554    2.989    3.258    4.098    1.109
     load                                                          333    2.182    2.294    2.373    0.191
     load inverted                                                  10    2.821    2.824    2.826    0.005
     SPI                                                            87    1.321    1.573    1.994    0.673
     SPI inverted                                                   32    2.023    2.032    2.051    0.028
   By branch
     group                                                       sinks      min     mean      max     skew
     core_clk: core_clk_tap_rest13938                               19    3.048    3.160    3.295    0.247
     core_clk: u_core.g_bank[0].u_lane_clock_gate.u_cell           380    3.205    3.253    3.291    0.086
     core_clk: u_core.g_bank[1].u_lane_clock_gate.u_cell           380    3.226    3.312    3.367    0.141
     core_clk: u_core.g_bank[2].u_lane_clock_gate.u_cell           380    3.231    3.295    3.344    0.113
     core_clk: u_core.g_bank[3].u_lane_clock_gate.u_cell           380    3.225    3.260    3.343    0.118
     core_clk: u_core.g_bank[4].u_lane_clock_gate.u_cell           380    3.183    3.264    3.356    0.173
     core_clk: u_core.g_bank[5].u_lane_clock_gate.u_cell           380    3.207    3.283    3.369    0.163
     core_clk: u_core.g_bank[6].u_lane_clock_gate.u_cell           380    3.193    3.233    3.269    0.076
     core_clk: u_core.g_bank[7].u_lane_clock_gate.u_cell           380    3.205    3.270    3.333    0.128
     core_clk: u_core.u_always_on_clock_gate.u_cell                119    2.989    3.174    4.098    1.109
     core_clk: u_core.u_bist_unit_clock_gate.u_cell                 82    3.096    3.263    3.442    0.346
     core_clk: u_core.u_host_clock_gate.u_cell                    1162    3.056    3.249    3.569    0.513
     core_clk: u_core.u_membership_clock_gate.u_cell                 3    3.224    3.257    3.288    0.065
     core_clk: u_core.u_run_clock_gate.u_cell                     1129    3.062    3.241    3.537    0.476
     load_clk: u_core.u_load_clock_mux.u_cell                      333    2.182    2.294    2.373    0.191
     load_clk: u_core.u_load_clock_mux.u_cell (inverted)            10    2.821    2.824    2.826    0.005
     spi_sclk: u_core.u_spi_clock_mux.u_cell                        87    1.321    1.573    1.994    0.673
     spi_sclk: u_core.u_spi_clock_mux.u_cell (inverted)             32    2.023    2.032    2.051    0.028
   Root-level gate inputs
     group                                                       sinks      min     mean      max     skew
     lane and membership gates                                      13    1.316    1.846    2.060    0.743
   
   Mode func, corner fast: parasitics SPEF build/signoff-full/parasitics/fast_1p32V_m40C.spef
   Arrival of the active edge in ns, mean of early and late, inverted clocks from the falling edge
   By domain
     group                                                       sinks      min     mean      max     skew
     core                                                         5554    1.269    1.368    1.664    0.396
     load                                                          333    0.877    0.918    0.947    0.070
     load inverted                                                  10    1.153    1.155    1.156    0.002
     SPI                                                            87    0.531    0.630    0.782    0.252
     SPI inverted                                                   32    0.849    0.853    0.860    0.012
   By branch
     group                                                       sinks      min     mean      max     skew
     core_clk: core_clk_tap_rest13938                               19    1.285    1.328    1.364    0.079
     core_clk: u_core.g_bank[0].u_lane_clock_gate.u_cell           380    1.332    1.357    1.369    0.037
     core_clk: u_core.g_bank[1].u_lane_clock_gate.u_cell           380    1.351    1.390    1.411    0.060
     core_clk: u_core.g_bank[2].u_lane_clock_gate.u_cell           380    1.363    1.393    1.408    0.045
     core_clk: u_core.g_bank[3].u_lane_clock_gate.u_cell           380    1.358    1.370    1.395    0.037
     core_clk: u_core.g_bank[4].u_lane_clock_gate.u_cell           380    1.333    1.362    1.385    0.052
     core_clk: u_core.g_bank[5].u_lane_clock_gate.u_cell           380    1.338    1.372    1.397    0.058
     core_clk: u_core.g_bank[6].u_lane_clock_gate.u_cell           380    1.341    1.355    1.363    0.022
     core_clk: u_core.g_bank[7].u_lane_clock_gate.u_cell           380    1.348    1.375    1.394    0.046
     core_clk: u_core.u_always_on_clock_gate.u_cell                119    1.269    1.337    1.664    0.396
     core_clk: u_core.u_bist_unit_clock_gate.u_cell                 82    1.281    1.337    1.400    0.119
     core_clk: u_core.u_host_clock_gate.u_cell                    1162    1.282    1.357    1.477    0.195
     core_clk: u_core.u_membership_clock_gate.u_cell                 3    1.323    1.332    1.342    0.019
     core_clk: u_core.u_run_clock_gate.u_cell                     1129    1.296    1.373    1.452    0.157
     load_clk: u_core.u_load_clock_mux.u_cell                      333    0.877    0.918    0.947    0.070
     load_clk: u_core.u_load_clock_mux.u_cell (inverted)            10    1.153    1.155    1.156    0.002
     spi_sclk: u_core.u_spi_clock_mux.u_cell                        87    0.531    0.630    0.782    0.252
     spi_sclk: u_core.u_spi_clock_mux.u_cell (inverted)             32    0.849    0.853    0.860    0.012
   Root-level gate inputs
     group                                                       sinks      min     mean      max     skew
     lane and membership gates                                      13    0.570    0.792    0.879    0.309
   
   Mode test, corner slow: parasitics SPEF build/signoff-full/parasitics/slow_1p08V_125C.spef
   Arrival of the active edge in ns, mean of early and late, inverted clocks from the falling edge
   By domain
     group                                                       sinks      min     mean      max     skew   offset
     core                                                         5554    2.989    3.258    4.098    1.109   +0.000
     load                                                          333    3.050    3.162    3.241    0.191   -0.096
     load inverted                                                  10    3.783    3.786    3.788    0.005   +0.528
     SPI                                                            87    3.013    3.265    3.685    0.673   +0.007
     SPI inverted                                                   32    3.762    3.771    3.790    0.028   +0.513
   By branch
     group                                                       sinks      min     mean      max     skew
     core_clk: core_clk_tap_rest13938                               19    3.048    3.160    3.295    0.247
     core_clk: u_core.g_bank[0].u_lane_clock_gate.u_cell           380    3.205    3.253    3.291    0.086
     core_clk: u_core.g_bank[1].u_lane_clock_gate.u_cell           380    3.226    3.312    3.367    0.141
     core_clk: u_core.g_bank[2].u_lane_clock_gate.u_cell           380    3.231    3.295    3.344    0.113
     core_clk: u_core.g_bank[3].u_lane_clock_gate.u_cell           380    3.225    3.260    3.343    0.118
     core_clk: u_core.g_bank[4].u_lane_clock_gate.u_cell           380    3.183    3.264    3.356    0.173
     core_clk: u_core.g_bank[5].u_lane_clock_gate.u_cell           380    3.207    3.283    3.369    0.163
     core_clk: u_core.g_bank[6].u_lane_clock_gate.u_cell           380    3.193    3.233    3.269    0.076
     core_clk: u_core.g_bank[7].u_lane_clock_gate.u_cell           380    3.205    3.270    3.333    0.128
     core_clk: u_core.u_always_on_clock_gate.u_cell                119    2.989    3.174    4.098    1.109
     core_clk: u_core.u_bist_unit_clock_gate.u_cell                 82    3.096    3.263    3.442    0.346
     core_clk: u_core.u_host_clock_gate.u_cell                    1162    3.056    3.249    3.569    0.513
     core_clk: u_core.u_load_clock_mux.u_cell                      333    3.050    3.162    3.241    0.191
     core_clk: u_core.u_load_clock_mux.u_cell (inverted)            10    3.783    3.786    3.788    0.005
     core_clk: u_core.u_membership_clock_gate.u_cell                 3    3.224    3.257    3.288    0.065
     core_clk: u_core.u_run_clock_gate.u_cell                     1129    3.062    3.241    3.537    0.476
     core_clk: u_core.u_spi_clock_mux.u_cell                        87    3.013    3.265    3.685    0.673
     core_clk: u_core.u_spi_clock_mux.u_cell (inverted)             32    3.762    3.771    3.790    0.028
   Root-level gate inputs
     group                                                       sinks      min     mean      max     skew
     lane and membership gates                                      13    1.316    1.846    2.060    0.743
   
   Mode test, corner fast: parasitics SPEF build/signoff-full/parasitics/fast_1p32V_m40C.spef
   Arrival of the active edge in ns, mean of early and late, inverted clocks from the falling edge
   By domain
     group                                                       sinks      min     mean      max     skew   offset
     core                                                         5554    1.269    1.368    1.664    0.396   +0.000
     load                                                          333    1.292    1.333    1.362    0.070   -0.034
     load inverted                                                  10    1.602    1.603    1.604    0.002   +0.235
     SPI                                                            87    1.284    1.383    1.536    0.252   +0.015
     SPI inverted                                                   32    1.624    1.629    1.635    0.012   +0.261
   By branch
     group                                                       sinks      min     mean      max     skew
     core_clk: core_clk_tap_rest13938                               19    1.285    1.328    1.364    0.079
     core_clk: u_core.g_bank[0].u_lane_clock_gate.u_cell           380    1.332    1.357    1.369    0.037
     core_clk: u_core.g_bank[1].u_lane_clock_gate.u_cell           380    1.351    1.390    1.411    0.060
     core_clk: u_core.g_bank[2].u_lane_clock_gate.u_cell           380    1.363    1.393    1.408    0.045
     core_clk: u_core.g_bank[3].u_lane_clock_gate.u_cell           380    1.358    1.370    1.395    0.037
     core_clk: u_core.g_bank[4].u_lane_clock_gate.u_cell           380    1.333    1.362    1.385    0.052
     core_clk: u_core.g_bank[5].u_lane_clock_gate.u_cell           380    1.338    1.372    1.397    0.058
     core_clk: u_core.g_bank[6].u_lane_clock_gate.u_cell           380    1.341    1.355    1.363    0.022
     core_clk: u_core.g_bank[7].u_lane_clock_gate.u_cell           380    1.348    1.375    1.394    0.046
     core_clk: u_core.u_always_on_clock_gate.u_cell                119    1.269    1.337    1.664    0.396
     core_clk: u_core.u_bist_unit_clock_gate.u_cell                 82    1.281    1.337    1.400    0.119
     core_clk: u_core.u_host_clock_gate.u_cell                    1162    1.282    1.357    1.477    0.195
     core_clk: u_core.u_load_clock_mux.u_cell                      333    1.292    1.333    1.362    0.070
     core_clk: u_core.u_load_clock_mux.u_cell (inverted)            10    1.602    1.603    1.604    0.002
     core_clk: u_core.u_membership_clock_gate.u_cell                 3    1.323    1.332    1.342    0.019
     core_clk: u_core.u_run_clock_gate.u_cell                     1129    1.296    1.373    1.452    0.157
     core_clk: u_core.u_spi_clock_mux.u_cell                        87    1.284    1.383    1.536    0.252
     core_clk: u_core.u_spi_clock_mux.u_cell (inverted)             32    1.624    1.629    1.635    0.012
   Root-level gate inputs
     group                                                       sinks      min     mean      max     skew
     lane and membership gates                                      13    0.570    0.792    0.879    0.309

Scan enable tree
================

The output of ``make scan-enable-report`` (``flow/scan_enable_report.tcl``) at
the slow corner, with the same SPEF, up to its table of levels. The four
root-level gates that ``test_mode`` holds open are not on the tree.

::

   Scan enable tree of build/flow/11_eco.odb at slow, octans_shift.sdc, SPEF build/signoff-full/parasitics/slow_1p08V_125C.spef
   
   Pins
     scan flop SCE                            5976
     clock gate SCE                            558
     all, every one reached                   6534
   
   Insertion delay in ns, late over both edges and early over both edges
     group                                       min     mean      max
     pad cell, late                            1.086    1.086    1.086
     pad cell, early                           0.357    0.357    0.357
     from the pad input, late                  2.796    3.108    5.974
     from the pad input, early                 1.996    2.311    5.046
     from the pad output, late                 1.812    2.160    5.183
     from the pad output, early                1.547    1.829    4.422
     scan flops from the pad input, late       2.796    3.114    5.974
     clock gates from the pad input, late      2.797    3.041    4.162
   
   Slew at the pins in ns, the slower edge
     group                                       min     mean      max
     every pin                                 0.187    0.280    0.955
     slowest: clockgate$_502/SCE, 0.955 ns
   
   Cells by type
     sg13g2_buf_1                             1015
     sg13g2_buf_2                              129
     sg13g2_buf_4                               11
     sg13g2_buf_8                               18
     sg13g2_dlygate4sd3_1                        7
     all                                      1180
   
   Depth in cells from the pad to a pin: min 4, max 7
