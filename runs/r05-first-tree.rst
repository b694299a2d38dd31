r05: first clock tree (stopped)
===============================

``make cts`` on the r03 placement, 8 threads. The tree was built (clk_core_root: 5,533
register sinks, depth 6 to 7; clk_half_root and clk_qtr_root as H-trees; 302 gated nets),
and flow/post_cts.tcl read func.sdc again with the tree built. Setup repair then started at::

    Iteration | ... |   WNS    |     TNS      | Endpoint
            0 | ... | -870.735 | -1152543.125 | u_export.export_data[335]$_DFFE_PP_/D
      330* | ... | -806.342 | ... | u_export.hold_q\[301\]$_DFFE_PP_/SE
    final  | ... | -495.894 | ... | g_bank\[0\].u_bank.u_op_gate.u_cell/SE
    [INFO RSZ-0046] Found 22643 endpoints with hold violations.

The worst endpoints were SE pins. The flow leaves scan_en free (MERGER_SCAN_EN_FREE) so that
the scan shift paths get hold repair, and func.sdc then timed scan_en as a 470 ps clk_core
input into about 20,000 SE pins and 302 clock-gate SE pins, which no buffer tree meets in one
core period. Sign-off never times it (0 in func, 1 in shift). The run was stopped after 12
minutes, with 4_1_cts.odb not written.

Fix: with MERGER_SCAN_EN_FREE the flow now sets ``set_false_path -from scan_en``; sign-off
reads func.sdc without the variable and keeps the case analysis. The 22,643 hold endpoints
are mostly scan shift paths and SRAM inputs, which the plan's allowance of 5,000 to 14,100
hold buffers expects. The tree's latency and skew were not reported before the stop.

Not done: the tree step again with the fix, routing, and any fast-corner figure.
