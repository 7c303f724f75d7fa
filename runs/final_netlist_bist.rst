===========================
BIST on the final netlist
===========================

The BIST check ran on the layout netlist written from ``build/flow/final.def``,
the layout of the ``release_signoff`` run. The bench resets the chip, enables
the BIST-finished interrupt, writes BIST_START over SPI at a core clock of
8.695 ns, and polls BIST_RESULT until busy clears.

=====================  ============================================  ============  ===========  ===================
Run                    Delays                                        BIST_RESULT   Cycles       Timing violations
=====================  ============================================  ============  ===========  ===================
``check-bist``         none (kit models without specify blocks)      0x00060000    5,133        not checked
``check-bist-sdf-typ`` SDF at typ, cells, pads, SRAM pins and wires  0x00060000    5,133        0
``check-bist-sdf-fast`` SDF at fast                                  0x00060000    5,133        0
``check-bist-sdf-slow`` SDF at slow                                  0x00060000    5,133        236 (fails)
=====================  ============================================  ============  ===========  ===================

The cycles are counted from the BIST_START write to the rise of ``irq``, which
includes up to three ``load_clk`` cycles of the interrupt's own delay. The
typical run::

  59.435 us  bist: BIST_RESULT 0x00060000
  59.435 us  bist: irq rose 5133 core cycles after the BIST_START write, up to three load_clk cycles late
  61.460 us  bist: CHECK PASS
  checks: SDF annotated 41797 of 41797 cells, 151682 of 151682 paths, 106171 of 106213 wires (34 unresolved), 119717 of 119717 timing checks
  checks: 0 timing check violations

Each SDF was written by ``checks/sdf.tcl`` with the Liberty of its corner and
sign-off's parasitics of the same corner (``build/signoff-release``). The 34
wire entries left over end on the bond pads and antenna diodes, which have
no model. The SRAMs run their functional model and are timed at their pins
from the SDF. The SRAM delays at slow and fast come from the kit's SRAM
Liberty of those corners.

At the slow corner BIST passed, but the simulator reported 236 timing check
violations on 197 instances, so the run fails. They were not classified. Some
are expected at the first flops of the reset and clock-crossing synchronizers,
whose inputs are asynchronous, and the same bench at typ and fast reports
none. The slow run is open.

The bad input ``bist_sram_late.sdf``, which delays the data out of the bank 0
SRAM by 12 ns, did not make the check fail, so ``check-bist-sdf-bad`` fails.
Whether the SRAM delay was applied from that file alone was not found out.

Repeat
======

::

  make BUILD=BUILD_DIR check-bist
  make BUILD=BUILD_DIR SDF_SPEF_DIR=build/signoff-release/parasitics check-bist-sdf

The SDF runs need ``SIM_SDF``, ``SIM_TIMING_FLAGS``, ``SIM_SDF_SUMMARY`` and
``SIM_TIMING_SUMMARY`` from the tool include. The logs are
``build/checks/bist/layout.log`` and ``layout_CORNER.log``.
