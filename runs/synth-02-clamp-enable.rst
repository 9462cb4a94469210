Synthesis 02: clamp enable fanout and the command ready
=======================================================

After the clock mux was fixed, two paths set the clock on the synthesis
estimate.

``ctu_valid`` reached ``u_ctu_ctrl.ready_q`` through the 8-bit count of
accepted CTUs and the subtraction that bounds the writeback lag. Since
``ctu_ready`` falls after every accept anyway, the accept was taken out of
that count. The estimate went from 118 ps to 62 ps short.

The worst path then ran from the single clamp register ``clamp_closed_q``
through the enable tree of all 1,127 clamp cells to ``eng6_req_ready``. The
enable's buffer tree alone took about half the period. Each clamp instance
now has its own register and enable bit (``clamp_n[9:0]``), and the UPF names
one isolation signal for each group.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Layout estimate
     - Worst path
   * - command ready
     - 43,306
     - missed by 62 ps
     - ``clamp_closed_q`` to ``eng6_req_ready``
   * - clamp enable per instance
     - 43,311
     - missed by 30 ps
     - ``clamp_closed_q[0]`` to ``eng4_req_ready``
