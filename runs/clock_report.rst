============================
Clock report of release 1.1
============================

The tables below are the output of ``make clock-report`` (``flow/clock_report.tcl``
and ``scripts/clock_skew.py``) on the release 1.1 layout, read with the SPEF of
its record sign-off run (``release_1_1.rst``), copied here unchanged apart from
the folder names. Each figure is the mean of the early and late arrival of the
active edge at a register's clock pin, in ns from the clock's port. Registers on
an inverted clock are counted from the falling edge. The func tables hold for
bist too. The test tables give ``core_clk`` through the test clock muxes, with
each domain's offset from the core domain's mean, which paths between domains
see in shift and capture.

The skew here is the spread of those means over a domain or branch.
Sign-off's ``clock_skew_ns`` of the same run, 0.761 ns, is its own figure over
all registers and is not computed the same way.

::

   Mode func, corner slow: parasitics SPEF build/signoff-full/parasitics/slow_1p08V_125C.spef
   Arrival of the active edge in ns, mean of early and late, inverted clocks from the falling edge
   By domain
     group                                                       sinks      min     mean      max     skew
     core                                                         5539    3.412    3.585    4.089    0.676
     load                                                          333    2.280    2.350    2.487    0.206
     load inverted                                                  10    2.848    2.851    2.863    0.015
     SPI                                                            87    1.342    1.488    1.625    0.283
     SPI inverted                                                   32    1.941    1.948    1.952    0.011
   By branch
     group                                                       sinks      min     mean      max     skew
     core_clk: core_clk_accept14849                                255    3.542    3.628    3.712    0.170
     core_clk: core_clk_tap_rest14853                             2241    3.412    3.548    4.089    0.676
     core_clk: u_core.g_bank[0].u_lane_clock_gate.u_cell           380    3.552    3.588    3.629    0.078
     core_clk: u_core.g_bank[1].u_lane_clock_gate.u_cell           380    3.549    3.598    3.644    0.095
     core_clk: u_core.g_bank[2].u_lane_clock_gate.u_cell           380    3.588    3.614    3.636    0.049
     core_clk: u_core.g_bank[3].u_lane_clock_gate.u_cell           380    3.549    3.594    3.635    0.086
     core_clk: u_core.g_bank[4].u_lane_clock_gate.u_cell           380    3.580    3.610    3.639    0.059
     core_clk: u_core.g_bank[5].u_lane_clock_gate.u_cell           380    3.542    3.611    3.701    0.159
     core_clk: u_core.g_bank[6].u_lane_clock_gate.u_cell           380    3.576    3.631    3.673    0.097
     core_clk: u_core.g_bank[7].u_lane_clock_gate.u_cell           380    3.582    3.624    3.697    0.114
     core_clk: u_core.u_membership_clock_gate.u_cell                 3    3.672    3.717    3.761    0.089
     load_clk: u_core.u_load_clock_mux.u_cell                      333    2.280    2.350    2.487    0.206
     load_clk: u_core.u_load_clock_mux.u_cell (inverted)            10    2.848    2.851    2.863    0.015
     spi_sclk: u_core.u_spi_clock_mux.u_cell                        87    1.342    1.488    1.625    0.283
     spi_sclk: u_core.u_spi_clock_mux.u_cell (inverted)             32    1.941    1.948    1.952    0.011
   Root-level gate inputs
     group                                                       sinks      min     mean      max     skew
     lane and membership gates                                       9    2.516    2.614    2.701    0.185
   
   Mode func, corner fast: parasitics SPEF build/signoff-full/parasitics/fast_1p32V_m40C.spef
   Arrival of the active edge in ns, mean of early and late, inverted clocks from the falling edge
   By domain
     group                                                       sinks      min     mean      max     skew
     core                                                         5539    1.456    1.512    1.687    0.231
     load                                                          333    0.958    0.985    1.037    0.079
     load inverted                                                  10    1.216    1.217    1.221    0.005
     SPI                                                            87    0.545    0.613    0.686    0.141
     SPI inverted                                                   32    0.818    0.822    0.824    0.006
   By branch
     group                                                       sinks      min     mean      max     skew
     core_clk: core_clk_accept14849                                255    1.479    1.516    1.535    0.057
     core_clk: core_clk_tap_rest14853                             2241    1.456    1.508    1.687    0.231
     core_clk: u_core.g_bank[0].u_lane_clock_gate.u_cell           380    1.499    1.513    1.524    0.025
     core_clk: u_core.g_bank[1].u_lane_clock_gate.u_cell           380    1.489    1.512    1.529    0.039
     core_clk: u_core.g_bank[2].u_lane_clock_gate.u_cell           380    1.514    1.525    1.532    0.018
     core_clk: u_core.g_bank[3].u_lane_clock_gate.u_cell           380    1.486    1.505    1.527    0.042
     core_clk: u_core.g_bank[4].u_lane_clock_gate.u_cell           380    1.498    1.515    1.522    0.024
     core_clk: u_core.g_bank[5].u_lane_clock_gate.u_cell           380    1.479    1.511    1.544    0.065
     core_clk: u_core.g_bank[6].u_lane_clock_gate.u_cell           380    1.489    1.513    1.529    0.040
     core_clk: u_core.g_bank[7].u_lane_clock_gate.u_cell           380    1.497    1.516    1.534    0.036
     core_clk: u_core.u_membership_clock_gate.u_cell                 3    1.513    1.526    1.540    0.027
     load_clk: u_core.u_load_clock_mux.u_cell                      333    0.958    0.985    1.037    0.079
     load_clk: u_core.u_load_clock_mux.u_cell (inverted)            10    1.216    1.217    1.221    0.005
     spi_sclk: u_core.u_spi_clock_mux.u_cell                        87    0.545    0.613    0.686    0.141
     spi_sclk: u_core.u_spi_clock_mux.u_cell (inverted)             32    0.818    0.822    0.824    0.006
   Root-level gate inputs
     group                                                       sinks      min     mean      max     skew
     lane and membership gates                                       9    1.058    1.099    1.138    0.081
   
   Mode test, corner slow: parasitics SPEF build/signoff-full/parasitics/slow_1p08V_125C.spef
   Arrival of the active edge in ns, mean of early and late, inverted clocks from the falling edge
   By domain
     group                                                       sinks      min     mean      max     skew   offset
     core                                                         5539    3.412    3.585    4.089    0.676   +0.000
     load                                                          333    3.397    3.467    3.603    0.206   -0.119
     load inverted                                                  10    4.015    4.019    4.031    0.015   +0.434
     SPI                                                            87    3.529    3.675    3.812    0.283   +0.090
     SPI inverted                                                   32    4.149    4.156    4.160    0.011   +0.571
   By branch
     group                                                       sinks      min     mean      max     skew
     core_clk: core_clk_accept14849                                255    3.542    3.628    3.712    0.170
     core_clk: core_clk_tap_rest14853                             2241    3.412    3.548    4.089    0.676
     core_clk: u_core.g_bank[0].u_lane_clock_gate.u_cell           380    3.552    3.588    3.629    0.078
     core_clk: u_core.g_bank[1].u_lane_clock_gate.u_cell           380    3.549    3.598    3.644    0.095
     core_clk: u_core.g_bank[2].u_lane_clock_gate.u_cell           380    3.588    3.614    3.636    0.049
     core_clk: u_core.g_bank[3].u_lane_clock_gate.u_cell           380    3.549    3.594    3.635    0.086
     core_clk: u_core.g_bank[4].u_lane_clock_gate.u_cell           380    3.580    3.610    3.639    0.059
     core_clk: u_core.g_bank[5].u_lane_clock_gate.u_cell           380    3.542    3.611    3.701    0.159
     core_clk: u_core.g_bank[6].u_lane_clock_gate.u_cell           380    3.576    3.631    3.673    0.097
     core_clk: u_core.g_bank[7].u_lane_clock_gate.u_cell           380    3.582    3.624    3.697    0.114
     core_clk: u_core.u_load_clock_mux.u_cell                      333    3.397    3.467    3.603    0.206
     core_clk: u_core.u_load_clock_mux.u_cell (inverted)            10    4.015    4.019    4.031    0.015
     core_clk: u_core.u_membership_clock_gate.u_cell                 3    3.672    3.717    3.761    0.089
     core_clk: u_core.u_spi_clock_mux.u_cell                        87    3.529    3.675    3.812    0.283
     core_clk: u_core.u_spi_clock_mux.u_cell (inverted)             32    4.149    4.156    4.160    0.011
   Root-level gate inputs
     group                                                       sinks      min     mean      max     skew
     lane and membership gates                                       9    2.516    2.614    2.701    0.185
   
   Mode test, corner fast: parasitics SPEF build/signoff-full/parasitics/fast_1p32V_m40C.spef
   Arrival of the active edge in ns, mean of early and late, inverted clocks from the falling edge
   By domain
     group                                                       sinks      min     mean      max     skew   offset
     core                                                         5539    1.456    1.512    1.687    0.231   +0.000
     load                                                          333    1.465    1.492    1.544    0.079   -0.020
     load inverted                                                  10    1.742    1.744    1.747    0.005   +0.232
     SPI                                                            87    1.486    1.554    1.627    0.141   +0.042
     SPI inverted                                                   32    1.774    1.777    1.780    0.006   +0.266
   By branch
     group                                                       sinks      min     mean      max     skew
     core_clk: core_clk_accept14849                                255    1.479    1.516    1.535    0.057
     core_clk: core_clk_tap_rest14853                             2241    1.456    1.508    1.687    0.231
     core_clk: u_core.g_bank[0].u_lane_clock_gate.u_cell           380    1.499    1.513    1.524    0.025
     core_clk: u_core.g_bank[1].u_lane_clock_gate.u_cell           380    1.489    1.512    1.529    0.039
     core_clk: u_core.g_bank[2].u_lane_clock_gate.u_cell           380    1.514    1.525    1.532    0.018
     core_clk: u_core.g_bank[3].u_lane_clock_gate.u_cell           380    1.486    1.505    1.527    0.042
     core_clk: u_core.g_bank[4].u_lane_clock_gate.u_cell           380    1.498    1.515    1.522    0.024
     core_clk: u_core.g_bank[5].u_lane_clock_gate.u_cell           380    1.479    1.511    1.544    0.065
     core_clk: u_core.g_bank[6].u_lane_clock_gate.u_cell           380    1.489    1.513    1.529    0.040
     core_clk: u_core.g_bank[7].u_lane_clock_gate.u_cell           380    1.497    1.516    1.534    0.036
     core_clk: u_core.u_load_clock_mux.u_cell                      333    1.465    1.492    1.544    0.079
     core_clk: u_core.u_load_clock_mux.u_cell (inverted)            10    1.742    1.744    1.747    0.005
     core_clk: u_core.u_membership_clock_gate.u_cell                 3    1.513    1.526    1.540    0.027
     core_clk: u_core.u_spi_clock_mux.u_cell                        87    1.486    1.554    1.627    0.141
     core_clk: u_core.u_spi_clock_mux.u_cell (inverted)             32    1.774    1.777    1.780    0.006
   Root-level gate inputs
     group                                                       sinks      min     mean      max     skew
     lane and membership gates                                       9    1.058    1.099    1.138    0.081
   

Scan enable tree
================

The output of ``make scan-enable-report`` (``flow/scan_enable_report.tcl``) at
the slow corner, with the same SPEF, up to its table of levels.

::

   Scan enable tree of build/flow/11_eco.odb at slow, octans_shift.sdc, SPEF build/signoff-full/parasitics/slow_1p08V_125C.spef
   
   Pins
     scan flop SCE                            5961
     clock gate SCE                            557
     all, every one reached                   6518
   
   Insertion delay in ns, late over both edges and early over both edges
     group                                       min     mean      max
     pad cell, late                            1.006    1.006    1.006
     pad cell, early                           0.268    0.268    0.268
     from the pad input, late                  3.018    4.900    8.584
     from the pad input, early                 2.273    4.007    7.204
     from the pad output, late                 2.216    4.132    7.666
     from the pad output, early                1.820    3.523    6.857
     scan flops from the pad input, late       3.018    4.915    8.584
     clock gates from the pad input, late      3.140    4.736    7.067
   
   Slew at the pins in ns, the slower edge
     group                                       min     mean      max
     every pin                                 0.049    0.230    0.858
     slowest: u_core.g_bank[0].u_lane_clock_gate.u_cell/SCE, 0.858 ns
   
   Cells by type
     sg13g2_buf_1                              921
     sg13g2_buf_16                               2
     sg13g2_buf_2                              184
     sg13g2_buf_4                               24
     sg13g2_buf_8                               19
     sg13g2_dlygate4sd1_1                        2
     sg13g2_dlygate4sd2_1                        1
     sg13g2_dlygate4sd3_1                        6
     sg13g2_inv_1                              336
     sg13g2_inv_2                               59
     sg13g2_inv_4                               34
     sg13g2_inv_8                                6
     all                                      1594
   
   Depth in cells from the pad to a pin: min 4, max 18
