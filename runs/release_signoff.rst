=======================
Release sign-off run
=======================

The second whole sign-off run (``signoff run signoff/octans.toml -j 6 --record
--out build/signoff-release``) judged the layout of ``ports_and_bond_vias``,
built from commit 694fd5c (the netlist and DEF are bit for bit those that the
flow rebuilds from the later commits, whose RTL changes touch only
assertions). It took 45 minutes and ended::

  SIGNOFF FAIL octans (not signed off): 27 passed; failed: drc, record; open: slack; not applicable: frozen, rebuilt, levels, faults

drc and record failed only on pending rows under which nothing failed any
more, the rows for the supply bond pads' vias and for the missing record::

  fail pending/rule/Pad.kR: nothing fails under the pending row octans:drc:rule/Pad.kR: remove the row
  fail pending/run: nothing fails under the pending row octans:record:run: remove the row

Those rows were removed, so the run's misses are the two shift-mode rows that
stay in ``signoff/pending``. The routing check passed with the signal ports on
the bond pads' Metal5, and DRC found no marker outside the kit's black boxes.

===============================  =======================  =======================
Figure                           first_signoff            release_signoff
===============================  =======================  =======================
Checks passed                    25                       27
Routing, top layer               30 ports on TopMetal2    passed
DRC markers                      11,764                   0
Setup slack, func and bist       0.061 ns (slow)          0.061 ns (slow)
Hold slack, func and bist        0.116 ns (fast)          0.116 ns (fast)
Hold slack, shift                -2.833 ns (slow)         -2.833 ns (slow)
Removal, shift                   -2.306 ns (slow)         -2.306 ns (slow)
Power, full-load workload        9.75 mW (whole run)      134.4 mW (sustained run)
Static IR drop                   0.15 %                   1.04 % (12.5 mV)
===============================  =======================  =======================

The power and IR figures differ because this run averages the workload's
activity over the sustained window from the START frame to the end of the
schedule (``[power] from_ns`` and ``to_ns``), where the first run averaged the
whole bench run, mostly loading and readout. The drop of 1.04% at full-load
power is within the specification's 1.6%. SRAM power comes from the kit's
typical-only model, so the power figure is an estimate.

Open: the shift mode's hold and removal, diagnosed in
``shift_modes_trial.rst``. Not run: nothing; every check of the command ran.
