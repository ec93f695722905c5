clock-4: route-5's tree on extracted parasitics
===============================================

This run is ``make clock-report`` on the final database of ``route-5`` (the tree of
``clock-2``), with the parasitics that the views of ``signoff-2`` extracted for each
corner (``CLOCK_PARASITICS=spef``), at commit 154bb11. It is the first clock report on
routed wire. The earlier figures were on placement parasitics.

========== ============ ============== ====================== ==================
corner     ``clk`` skew ``clk`` insertion  port registers, worst   clock-pin slew
========== ============ ============== ====================== ==================
ss         341 ps       3.775 ns       +0.083 ns from 3.617   n/a
tt         177 ps       2.125 ns       +0.074 ns from 2.044   120 ps
ff         122 ps       1.431 ns       +0.054 ns from 1.372   n/a
========== ============ ============== ====================== ==================

The targets are 250 ps of skew and 3.0 ns of insertion at ss, port registers within
0.5 ns of the mean arrival, and 150 ps of clock-pin slew at tt. At ss skew and insertion
miss, in both modes::

    FAIL skew ss_100C_1v60 func clk 341 ps over 12473 sinks, 3.434 ns at u_chol_solve/y_im[1][83]$_DFFE_PP_/CLK to 3.775 ns at u_chol_solve/ent_re[10][0]$_DFFE_PP_/CLK, target 250 ps
    FAIL insertion ss_100C_1v60 func clk 3.775 ns at u_chol_solve/ent_re[10][0]$_DFFE_PP_/CLK, mean 3.617 ns, target 3.00 ns

The placement estimate of the same database read 267 ps and 3.749 ns (``signoff-2``), so
the routed wire adds 74 ps of skew at ss, both ends of it in the solver. ``pclk`` meets
every target (113 ps and 1.210 ns at ss). The tree of ``clock-3`` (3.43 ns at ss on
placement parasitics) has not been routed.
