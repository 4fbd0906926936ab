Flat timing: the port budgets' reference register (check of ``e238db1``)
=====================================================================

On the ECO's database of run ``make-signoff-9776157`` the flat-timing check
failed at SS on one path, while the top's sign-off passed its slack in every
mode and corner:

.. code-block:: text

   FAIL setup whole design            -13.1 ps  s_axis_tdata[4] -> u_packer/skid_data_q[4]$_DFFE_PP_/D
   FAIL flat_timing

Cause
-----

The stream inputs are budgeted against the register nearest the mean clock
arrival (``at_mean_arrival`` in the sign-off command's ``sdc.tcl``, which
``constraints/mysid.sdc`` sources). In an OpenROAD session the helper leaves
out every instance of a block master, so sign-off's session of the top
measures the mean over the top's own registers. The flat check runs in
``sta`` with the tiles read as netlists. There the helper finds no block
master and takes the 94,144 tile registers into the mean as well. They
arrive later than the top's own, so the reference register moved later and
the input delays with it. The input stream then lost its setup margin in
the flat view alone.

Fix
---

``checks/flat_timing/check.tcl`` wraps the helper's register list while the
SDC is read, and leaves out every register under a tile instance. The
helper's own code is not changed. The check fails when the SDC does not
source the helper, when no tile register is left out, or when no reference
register is chosen, and it prints the register it chose.

The check chose ``u_collector/g_pixel[28].pixel_value[34]$_DFF_P_/CLK``
for ``clk``. Sign-off's session of the top chose
``u_feeder/u_slice3/bus_out_column[2]$_SDFF_PN0_/CLK``
(``build/signoff/mysid/timing/func/SS/effective.sdc``). Read flat at SS, the
two arrive at 573.9 and 574.0 ps (``runs/probes/flat_reference_arrival.sh``), so the
check now budgets the ports as sign-off does, within 0.1 ps.

Result
------

On the same database (``build/mysid/results/asap7/mysid/eco/6_final.*`` and
the tile's ``6_final.*`` of the same build folder):

===========================  =================  =================
figure                       check of 9776157   check of e238db1
===========================  =================  =================
slow setup, whole design     -13.1 ps           +11.6 ps
slow hold, whole design      +10.0 ps           +10.0 ps
fast setup, whole design     not kept           +203.9 ps
fast hold, whole design      +7.4 ps            +7.4 ps
neighbouring tiles, SS/FF    all pass           all pass (worst +368.1 / +128.4 ps)
each tile against the top    all pass           all pass (worst +78.6 / +54.9 ps)
verdict                      FAIL               PASS at both corners
===========================  =================  =================

The worst slow setup path is still ``s_axis_tdata[4]`` to
``u_packer/skid_data_q[4]``. The bad-input test
(``checks/flat_timing/bad_input.py``) passed on the new check: with the
tile's east output loads 20 times larger the check failed at -439.2 ps,
between every pair of neighbouring tiles.

Not run: no bad input was made for the new guards (no helper sourced, no tile
register left out). They are plain conditions on counts that the check
prints.
