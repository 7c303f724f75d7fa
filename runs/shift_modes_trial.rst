=================
Shift mode trial
=================

The flow repairs hold in the functional mode at the slow and fast corners.
Sign-off also times the scan shift mode, in which ``core_clk`` clocks the load
and SPI registers through the test clock muxes and the tester drives every
input with a 0 ns minimum. The routed layout of ``routing_bringup.rst`` fails
there (``make signoff-slack``)::

  fail hold/shift/slow_1p08V_125C: -2.8329 ns, spi_mosi to u_core.u_spi_slave.shift[0]$_DFF_PN0_/D; 12 of 13727 endpoints miss
  fail removal/shift/slow_1p08V_125C: -2.3059 ns, rst_n to u_core.u_spi_slave.access_data[27]$_DFFE_PN0P_/RESET_B; 141 of 5949 endpoints miss
  fail removal/shift/fast_1p32V_m40C: -1.0418 ns, rst_n to u_core.u_reset_control.u_load_reset_sync.stage$_DFF_PN0_/RESET_B

In shift the SPI registers see ``core_clk`` 5.3 ns after its port at the slow
corner: the trunk, a tap, the tree of the rest of the domain, the mux and the
SPI tree. ``spi_mosi`` reaches them 2.1 ns after its port.

Trial
=====

Two changes were tried together and then taken back.

* Global routing and the ECO timed four scenes, func and shift at the slow and
  fast corners, so that hold repair saw the shift checks.
* The A1 inputs of the two test clock muxes were fed from a buffer at the
  ``core_clk`` pad, ahead of the trunk.

The first attempt left that buffer behind the trunk, because the trunk's
buffers were inserted after it, and the tree builder then added six buffers
to balance it with the rest of the domain. With the buffer on the pad's net
and its net under dont_touch, the result was still worse than before:

=============================================  ============  ============
Routed and repaired, slow corner               func only     func and shift
=============================================  ============  ============
func setup WNS                                 0.000 ns      -0.005 ns
shift setup WNS (``spi_miso``)                 met           -2.460 ns
shift hold WNS (``rst_n`` to ``access_data``)  -2.31 ns      -2.189 ns
shift hold, ``spi_mosi`` to ``shift[0]``       -2.83 ns      -0.719 ns
=============================================  ============  ============

Hold repair in shift pads ``spi_mosi``, whose func setup from a 16 ns input
budget leaves about 1.3 ns of wire and cells at the slow corner, and the
``rst_n`` trees, which are frozen against crosstalk buffering. The unbuffered
test clock net also made the mux's input slow. The shift mode stays open
(``octans:slack:hold/shift/*`` and ``removal/shift/*`` in ``signoff/pending``).

Next step
=========

The shift clock of the load and SPI registers must be shorter than its data
by construction: one buffer per test mux beside its pad, a tree that the
builder does not balance against the core, and hold repair in shift on the
remaining paths. That was not done in this session.
