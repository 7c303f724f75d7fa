===========================
BIST on the final netlist
===========================

Closing layout
==============

``make handoff`` ran the BIST check over SPI on the layout netlist of the
closing layout in the clone of the release run (``release_1_0.rst``, layout
of commit 35b7f7a), without delays and with the SDF of each corner (see
``final_netlist_scan.rst`` for what the SDF holds). Every run passed:

=======================  ==============  ============  ======  ===========
Run                      Delays          BIST_RESULT   Cycles  Violations
=======================  ==============  ============  ======  ===========
``check-bist``           none            0x00060000    5,133   not checked
``check-bist-sdf-typ``   SDF at typ      0x00060000    5,133   0
``check-bist-sdf-slow``  SDF at slow     0x00060000    5,133   0
``check-bist-sdf-fast``  SDF at fast     0x00060000    5,133   0
=======================  ==============  ============  ======  ===========

BIST_RESULT 0x00060000 is finished and passed with no fail flag. The cycles
are counted from the BIST_START write to the rise of ``irq``. The BIST read
delays of the SRAMs are copied from their functional ports and are an
estimate. ``check-bist-sdf-bad`` (12 ns on bank 0's BIST read) failed as it
must on the release layout of the 2,640 um die and was not repeated here.

Release layout of the 2,640 um die
==================================


The BIST check ran on the layout netlist written from ``build/flow/final.def``,
the layout of the ``release_signoff`` run. The bench resets the chip, enables
the BIST-finished interrupt, writes BIST_START over SPI at a core clock of
8.695 ns, and polls BIST_RESULT until busy clears.

All runs below are on the release layout (``build/flow/final.def``) with
sign-off's parasitics of the same layout (``build/signoff-release``), after
the two changes described under Cause and fix.

=======================  ============================================  ============  ======  ===================
Run                      Delays                                        BIST_RESULT   Cycles  Timing violations
=======================  ============================================  ============  ======  ===================
``check-bist``           none (kit models without specify blocks)      0x00060000    5,133   not checked
``check-bist-sdf-typ``   SDF at typ, cells, pads, SRAM pins and wires  0x00060000    5,133   0
``check-bist-sdf-slow``  SDF at slow                                   0x00060000    5,133   0 (236 before)
``check-bist-sdf-fast``  SDF at fast                                   0x00060000    5,133   0
``check-bist-sdf-bad``   typ, with ``bist_sram_late.sdf`` over it      0x00020008    5,133   0, caught
=======================  ============================================  ============  ======  ===================

The cycles are counted from the BIST_START write to the rise of ``irq``, which
includes up to three ``load_clk`` cycles of the interrupt's own delay. The
slow run::

  59.435 us  bist: BIST_RESULT 0x00060000
  61.460 us  bist: CHECK PASS
  checks: SDF annotated 41797 of 41797 cells, 152386 of 152386 paths, 106171 of 106213 wires (34 unresolved), 119717 of 119717 timing checks
  checks: 0 timing check violations

and the bad input::

  59.435 us  bist: FAIL BIST fail flag of bank 0
  59.435 us  bist: FAIL BIST_RESULT 0x00020008, expected finished and passed (0x00060000)
  checks: the check caught the bad input (BIST fail flag of bank 0)

Each SDF was written by ``checks/sdf.tcl`` with the Liberty of its corner and
sign-off's parasitics of the same corner. The 34 wire entries left over end on
the bond pads and antenna diodes, which have no model.

Cause and fix
=============

BIST reads the SRAMs through their BIST ports, clocked by ``A_BIST_CLK``.
The kit's SRAM Liberty has timing checks on the BIST pins but no arc from
``A_BIST_CLK`` or ``B_BIST_CLK`` to the data out, so the SDF had none, and
every BIST read came 1 ns after its clock, from the default of the model's
specify block, at every corner. ``sdf.tcl`` now copies each SRAM's
``A_CLK`` (``B_CLK``) to data out arcs to its BIST clock, 704 arcs on the 11
SRAMs. That is an estimate of the BIST read delay (about 3.1 ns at typ and
5.3 ns at slow on bank 0), and all three corners pass with it.

The old bad input put its 12 ns on ``A_CLK`` to ``A_DOUT`` of bank 0 and was
annotated alone instead of the layout's SDF. The simulator applied all 32
paths (one of eight macro shells of that type matched), but the BIST never
reads through ``A_CLK``, so the check passed. The new
``tests/cases/bist_sram_late.sdf`` puts the 12 ns on ``A_BIST_CLK`` to
``A_DOUT``, and ``check-bist-sdf-bad`` annotates it over the layout's typical
SDF. The check then fails on bank 0 as it must. Annotated alone, the new file
also fails the check, and the old one passed.

The 236 violations of the slow run were all in the first clock cycle, between
6.57 and 8.29 ns, while the reset that the bench asserts at time zero was
still settling:

===============  ========================================================  =========  ==========
Check            Cells                                                     Count      Instances
===============  ========================================================  =========  ==========
setup            ``sg13g2_sdfrbpq_1`` and ``_2``, mostly lane pipeline     183        176
                 flops (``u_core.g_bank[N].u_lane.*``), some of
                 ``u_sequencer``, ``u_accept``, ``u_bist``, ``u_control``
setup            ``sg13g2_slgcp_1`` clock gates (``clockgate$_N``)         11         11
hold             bank SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``)          32         8
hold             membership SRAMs (``RM_IHPSG13_1P_512x64_c2_bm_bist``)    10         2
===============  ========================================================  =========  ==========

There were no recovery, removal or width violations. At 10 ns every one of
the 176 flops had ``RESET_B`` low, and at 6.5 ns 126 had it low and 50 still
unknown from time zero. Sign-off's bist-mode timing at slow meets setup
(0.061 ns), hold (0.325 ns), recovery, removal and pulse width. The
violations are therefore an artefact of the bench, whose clock ran while the
reset was asserted and its effect still crossed the slow lane datapaths. The
bench now starts ``core_clk`` 100 ns after asserting the reset in the BIST
check, and the slow run reports none.

Still open
==========

- The BIST read delay is the functional port's, not a figure of the kit.
- Clock gates and SRAMs that the reset does not clear were flagged in the
  first cycle too. They are written again before use (BIST writes every word
  first), but that was reasoned, not simulated.
- The check covers fault-free behavioural SRAMs only.

Repeat
======

::

  make BUILD=BUILD_DIR check-bist
  make BUILD=BUILD_DIR SDF_SPEF_DIR=build/signoff-release/parasitics check-bist-sdf check-bist-sdf-bad

The SDF runs need ``SIM_SDF``, ``SIM_TIMING_FLAGS``, ``SIM_SDF_SUMMARY`` and
``SIM_TIMING_SUMMARY`` from the tool include. The logs are
``build/checks/bist/layout.log``, ``layout_CORNER.log`` and
``build/checks/bad/bist_sdf.log``.
