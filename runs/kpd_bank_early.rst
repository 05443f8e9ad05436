Bank early sign-off
===================

``signoff run --early`` was run on the placed DEF of the bank (run 3 of the
bank placement). The project has no ``designs/kpd_bank.json`` yet, so the
run used a copy of ``signoff/kpd_bank.toml`` in the build folder that points
at a design file listing the bank's RTL. That copy includes the locked
limits unchanged.

First run
---------

Taps, constraints and exceptions passed, and the SDC check failed in both
modes::

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  sdc          12 of 20 items passed
      fail input_delay/func: ctl_bank_id[0], ctl_bank_id[1], ctl_clear and 552 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS)
      fail driver/func: clk, ctl_bank_id[0], ctl_bank_id[1] and 553 more:
        driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

The constraints are complete, but the partition's configuration gives no
port budgets. The plan writes them in the partition's own configuration.

Second run
----------

With these entries added to the copy, every check of the early run passed
(``SIGNOFF PARTIAL``, 5 passed, 17,958 timed endpoints, one exception).

.. code-block:: toml

    [[timing.port]]
    name = "scan_*"
    modes = ["shift"]
    input_ns = [0.0, 4.0]
    output_ns = [0.0, 4.0]
    driver = "BUFx2_ASAP7_75t_R"
    load_ff = 10

    [[timing.port]]
    name = "*"
    input_ns = [0.0, 0.4]
    output_ns = [0.0, 0.4]
    driver = "BUFx2_ASAP7_75t_R"
    load_ff = 10

The entries and the design file belong in the partition's configuration
before CI can run the early check on the bank. Until then
``make kpd_bank-early`` fails on the missing design file.
