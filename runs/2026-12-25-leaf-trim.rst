Leaf trim and stream-input hold cells in the ECO
=================================================

The closing run (``make-signoff-98fa896``, see its record) built the top's
tree at commit ``a640e17``, and the tree stage's report passed on its own
placement: port registers within 13.6 and 10.8 ps of the top registers'
mean at SS and FF, spread over tiles and top 56.6 and 39.7 ps. We judged the
same tree again on that run's global route (``5_1_grt.odb``, after the
routing stage's repair) while detailed routing went on, with the tree
stage's report reading global-routing parasitics (run ``close-grt-judge``):

.. code-block:: text

   slow: top registers' mean 638.9 ps; 134 port registers from -16.0 to +30.5 ps of it, 5 over 30 ps, worst u_packer/skid_data_q[1]$_DFFE_PP_
   fast: top registers' mean 414.4 ps; 134 port registers from -12.2 to +31.7 ps of it, 7 over 30 ps, worst u_packer/skid_data_q[1]$_DFFE_PP_
   FAIL slow: registers of tiles and top spread over 97.4 ps, against 80 ps

Cause
-----

The latest registers were the scaler's and the collector's (up to 709.1 ps
at SS, 70 ps behind the mean), and the packer's port registers. Tracing
their clock paths back to the pin showed each leaf driver behind three or
four trim buffers (``mysid_trim_clk_*``). For example:

.. code-block:: text

   u_output/u_scaler/vertical_high_q[10]$_DFFE_PP_ at 424.17,45.09:
      clkbuf_split_99_net fanout 2 <- clkbuf_split_99 BUFx12f_ASAP7_75t_L at 424.008,45.63
      mysid_trim_clk_1462_net fanout 1 <- mysid_trim_clk_1462 BUFx4f_ASAP7_75t_L at 424.008,40.77
      mysid_trim_clk_1461_net fanout 1 <- mysid_trim_clk_1461 BUFx4f_ASAP7_75t_L at 424.386,41.85
      mysid_trim_clk_1460_net fanout 1 <- mysid_trim_clk_1460 BUFx4f_ASAP7_75t_L at 424.008,43.47
      mysid_trim_clk_1459_net fanout 1 <- mysid_trim_clk_1459 BUFx4f_ASAP7_75t_L at 424.008,44.28
      clkbuf_split_48_net fanout 4 <- clkbuf_split_48 BUFx12f_ASAP7_75t_L at 398.628,50.49

The tree stage trims early leaves up to the 95th percentile with
placement estimates. Leaves whose nets routed longer than estimated then
carry trim that they no longer need, and they end up late.

Fix
---

The ECO (``flow/mysid/eco.tcl``, section LEAF TRIM ON THE ROUTE) now reads
every top register's clock arrival on the routed extraction, groups the
registers by leaf driver, and takes trim buffers out from in front of each
leaf driver whose registers arrive more than half a trim buffer after the
registers' mean. It removes as many as the leaf's lateness covers, using
each buffer's delay as read on the route. Nothing is added to early leaves.

With the port registers back near the mean, the hold cells that the
routing stage put on the stream inputs are taken off as well (section
STREAM INPUTS WITHOUT HOLD CELLS). The ECO's hold repair on the extracted
route then puts back only the ones that it still needs.

Both sections were tried on ``5_1_grt.odb`` of the closing run, with
global-routing parasitics (scripts in a scratch folder, sourcing the
section from ``eco.tcl``):

.. code-block:: text

   [INFO FLW-0966] Leaf trim: registers' mean 687.2 ps, latest leaf 72.2 ps behind it; 253 trim buffers taken out of 186 leaves.
   [INFO FLW-0967] 65 hold cells taken off the stream inputs.
   [INFO FLW-0960] after the leaf trim and the stream holds out: setup -93.6 ps (TNS -624.7), hold -11.5 ps (TNS -64.6)

The session reads arrivals late, with the derates, so its mean is higher
than the report's. The session's setup figure is not the flow's because
its global route was rerun without the routing stage's incremental state.
Only the differences count here.

.. list-table::
   :header-rows: 1

   * - global route of the closing run
     - port registers from the mean (ps, SS / FF)
     - spread of tiles and top (ps, SS / FF)
     - latest unit (ps, SS)
   * - as routed (run ``close-grt-judge``)
     - -16.0 to +30.5 / -12.2 to +31.7
     - 97.4 / 84.5
     - ``u_collector`` 709.1
   * - with the leaf trim (run ``close-grt-trim``)
     - -10.3 to +16.2 / -8.7 to +22.2
     - 61.0 / 64.9
     - ``u_collector`` 672.7

On the global route there were 66 hold cells on 43 stream input ports,
with up to 5 on one input (``s_axis_tdata[39]``, ``s_axis_tlast``). With
the 65 on ``s_axis_*`` removed after the trim, hold on the stream inputs
was -11.5 ps at worst, on 10 packer registers, and setup from the stream
inputs had 101.5 ps to spare. The hold repair's own result on this view
was not measured: the session stopped with EST-0104 (inconsistent
parasitics state) when ``repair_timing -hold`` ran on global-routing
parasitics, which the ECO does not use.

Not checked here
----------------

- The sections ran on the global route, not on a detailed route with
  extraction. The closing run's ECO is their first full run.
- Leaves that are late without trim buffers are left as they are.
