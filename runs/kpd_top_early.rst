Top early sign-off
==================

``signoff run --early`` was run on the placed DEF of the top placement, first
of run 1 and then of run 3. Before ``designs/kpd_top.json`` existed the first
run used a copy of ``signoff/kpd_top.toml`` in the build folder that points at
a design file listing the RTL, with the locked limits unchanged. The second
run used ``signoff/kpd_top.toml`` itself. Both gave the same items.

Taps, constraints and exceptions passed, and the SDC check failed in both
modes::

    PASS  placement    2 of 2 items passed
            note: only taps were judged, by the rows and by the 25575 of 25575 cells that lie on one
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    FAIL  sdc          15 of 23 items passed
      fail input_delay/func: scan_in[0], scan_in[10], scan_in[1] and 8 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)
      fail driver/func: clk, pclk, presetn and 13 more:
        driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
      fail input_delay/shift: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 44 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS)
      fail output_delay/shift: col0_tdata[0], col0_tdata[100], col0_tdata[101] and 433 more:
        no [[timing.port]] gives output_ns (the SDC has [0, 0.5] ns as written at SS)

The layout's part of the run passes: every one of the 25,575 cells of run 3
lies within reach of a tap. The SDC check fails because the limits give port
budgets by mode (tokens, results and APB in ``func``, scan in ``shift``), while
the constraints set a delay, driver and load on every port in both modes, and
no entry names a driver for the clock and reset inputs. Those entries belong
in the top's sign-off configuration or the constraints. The run took about a
minute on four cores and timed 28,214 endpoints.

Runs 5, 8 and 9
---------------

After port budgets and drivers for every top port in both modes were added
to the top's configuration, the run on the DEF of run 5 passed every check
it makes, and so did the runs on runs 8 and 9, on the partition of queue
depth 14. The lines of run 5::

    PASS  placement    2 of 2 items passed
            note: only taps were judged, by the rows and by the 22974 of 22974 cells that lie on one
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL kpd_top (not signed off): 5 passed

It timed 28,138 endpoints, 552 of them under the seven exceptions.
