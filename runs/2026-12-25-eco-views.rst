Flow, ECO and sign-off views of the top's timing
================================================

Before changing the ECO we compared the worst slack that three views read on
the same databases: the flow's final report, the ECO's own view when it
loads a database, and ``signoff run --only slack``. Func mode, both corners
in each view, slack in ps. "Before" reads the flow's SPEF once for both
corners, as the stock final report does; "after" reads it once a corner, as
``flow/mysid/layer_rc.tcl`` now makes it do.

.. list-table::
   :header-rows: 1

   * - database
     - view
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - routed base of ``make-signoff-b8c905b``
     - flow report, before
     - -11.63
     - +5.08
     - +225.75
     - -5.06
   * -
     - flow report, after
     - -11.63
     - +5.08
     - +217.46
     - -0.24
   * -
     - ECO at load
     - -11.63
     - +5.08
     - +217.46
     - -0.24
   * -
     - sign-off (``base_probe``)
     - -11.63
     - +5.08
     - +215.03
     - -0.24
   * - ECO result of ``make-signoff-b8c905b``
     - flow report, before
     - -57.82
     - +7.15
     - +222.04
     - -0.78
   * -
     - flow report, after
     - -58.36
     - +7.15
     - +216.47
     - +2.92
   * -
     - ECO at load
     - -58.36
     - +7.15
     - +216.47
     - +2.92
   * -
     - sign-off
     - -57.81
     - +7.15
     - +215.13
     - +2.92

- The flow's ``6_final.spef`` equals sign-off's extraction apart from its
  header, so extraction is not the cause. Reading it once for both corners
  put FF hold 4.8 ps and FF setup 10.7 ps off sign-off; read once a corner,
  the views agree within 2.4 ps.
- After its clock edits the ECO had read hold at -81.1 ps on
  ``u_packer/stage_q[45]/SI``, where sign-off read +135.7 ps on its result.
  ``read_spef`` drops the placement estimate of every net that the SPEF does
  not name, so the ECO's new split and clone nets had no wire at all (1,279
  drivers unannotated, 0 fF of wire), and nets that had lost sinks kept their
  old wiring. The ECO now estimates every touched net after each SPEF read,
  and reads -9.5 ps on that pin. It repairs hold only after its route, on an
  extraction of its own.
- The SRAM clock slew of 377 ps in the flow against 496 ps in sign-off is two
  pins, not two views: the SRAM's clock pin and its clock gate's output
  (350.6 and 464.2 ps on ``u_sram_wgt`` in both the flow and a session of the
  slow corner alone).

The ECO now takes the wires off only the nets it touches. In a trial on the
routed base stopped before detailed routing, that was 4,268 nets (3,809
rerouted, 459 new) against the 59,064 of ``make-signoff-b8c905b``. The
detailed router's first pass still covers the whole die (64 minutes at 4
threads, 5,214 violations after it against 19,718). The one full run of the
new ECO was stopped by the machine's memory limit at 25.6 GB in its first
detailed route, so its result, its time and its slew and hold outcome are
not known.
