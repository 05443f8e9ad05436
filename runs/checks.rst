Project checks
==============

These are the checks that sign-off does not make: the scan shift simulation,
the four-state reset simulation, flat timing across the partition edge and
the figures of the targets. They ran at commit ``8bf01c3`` on the databases
then in ``build/``: the bank routed through its final stage (from
``8_eco``), the top placed (``4_place``) and both synthesized netlists.
Each is a target of ``scripts/checks.mk`` and writes its output to
``build/checks/``.

=============================== ==========================================
Target                          Check
=============================== ==========================================
``checks-scan``                 scan shift of every chain at both levels
``checks-reset``                reset simulation of RTL and netlists
``checks-flat-timing``          flat timing, both modes at SS and FF
``checks-figures``              utilization, SLVT share, gated flops
``checks-figures-routed``       capacitance, stage margins, idle power
``checks-test``                 every script on its bad inputs
=============================== ==========================================

``CHECKS_STAGE`` selects the netlist and DEF (``4_place`` by default,
``final`` once a level is routed), and ``CHECKS_FLAT_TOP_STAGE`` and
``CHECKS_FLAT_BANK_STAGE`` the databases of flat timing.

Scan shift
----------

With ``scan_en`` at 1 every chain is filled with a marker bit and 64
pseudo-random bits, and each bit must reach ``scan_out`` after as many
cycles as the chain has flops, inverted when the chain list says so. The
netlist runs in the four-state simulator with the kit's cell models and the
project's clock-gate and macro models. At the top the banks are black boxes,
so each stands in with a short shift register on each scan port whose length
follows from its tied bank number. A top chain that reaches the wrong bank
or port then shows the wrong length.

=========== ============================ ========== ========== ========
Level       Netlist                      Chain      Flops      Result
=========== ============================ ========== ========== ========
kpd_bank    routed (``final.v``)         0, 1       2265 each  pass
kpd_top     placed (``4_place.v``)       8          1794       pass
kpd_top     placed (``4_place.v``)       9, 10      1795 each  pass
kpd_top     placed (``4_place.v``)       11 (pclk)  149        pass
kpd_top     placed, through stand-ins    0 to 7     1 to 8     pass
=========== ============================ ========== ========== ========

Reset simulation
----------------

The run starts from all X, runs 20 clock cycles with the resets high, holds
both resets for their minimum length (40 ns at the top, 8 clk periods for the
bank alone), releases them and runs 400 clk cycles with idle inputs. The
outputs ``tokN_tready``, ``colN_tvalid``, ``apb_pready``, ``apb_pslverr`` and
each bank's ``req_credit``, ``rsp_valid``, ``ctl_busy`` and ``evt_*`` must be
known in every cycle. Every clock gate's enable must be known in every cycle,
and every register with a reset must be known at release and at the end. The
register groups come from Yosys: each register is put with the clock gate
that drives its clock, and it counts as reset when its reset condition is a
reset net or an OR with one.

The first version of the check passed a copy of the bank whose response
control gate had lost ``| reset`` from its enable. In four-state RTL
simulation an unknown gated clock counts as an edge, and the reset branch of
the registers behind the gate ran on such edges. The check now also requires
every gate with reset registers behind it to be seen open, with a known
enable, while the resets are asserted.

=================================== ============= ============= =============
Copy of the bank                    First version Final version Netlist
=================================== ============= ============= =============
as written                          pass          pass          pass
control gate without ``| reset``    pass          fail          fail
=================================== ============= ============= =============

The netlist column is the synthesized bank with that gate's enable tied low,
which also left the response pointers, count and credits unknown.

======== ======================================= ====== ========== ======
Level    Design                                  Gates  Reset bits Result
======== ======================================= ====== ========== ======
kpd_bank RTL                                     45     81         pass
kpd_bank synthesized netlist                     45     81         pass
kpd_bank routed netlist (``final.v``)            45     81         pass
kpd_top  RTL                                     253    1367       pass
kpd_top  synthesized netlists of both levels     253    1351       pass
kpd_top  placed top with the routed bank         253    1351       pass
======== ======================================= ====== ========== ======

Of the gates, 4 in the bank and 43 at the top have reset registers behind
them. In the top's netlists, 16 reset bits of the RTL (``upper`` of the
response crossbar) have no flop of that name: the netlist in ``build/synth``
was written before the crossbar's RTL changed, and holds ``pointer`` instead.

Flat timing
-----------

The top's placed netlist is linked with the bank's routed netlist in each of
the four black boxes, and each bank instance reads the bank's extracted SPEF
with ``read_spef -path``. The top has no routed parasitics yet, so its SPEF is
estimated from its placed database, and clocks are ideal because the top has
no clock tree. These figures are estimates until both levels are routed.

====== ====== ========================= ========================= =========================
Mode   Corner All paths (setup / hold)  Into banks (setup / hold) Out of banks (setup / hold)
====== ====== ========================= ========================= =========================
func   SS     98.6 / 2.1 ps             98.6 / 173.5 ps           151.5 / 116.9 ps
func   FF     285.4 / -5.7 ps           285.4 / 82.0 ps           294.7 / 51.7 ps
shift  SS     729.6 / 3.2 ps            5598.6 / 173.5 ps         5651.5 / 116.9 ps
shift  FF     871.0 / -5.7 ps           5785.2 / 82.0 ps          5794.7 / 53.7 ps
====== ====== ========================= ========================= =========================

Every path across the partition edge meets setup and hold. The check fails
at FF on hold inside the top (TNS -81.7 ps), on the inputs of the stack
macros, which placement has not repaired::

    g_lane[1].u_lane.u_stack.u_macro/raddr_in[0] (fakeregfile_32x46)   58.0   52.3   -5.7 (VIOLATED)
    g_lane[2].u_lane.u_stack.u_macro/wdata_in[33] (fakeregfile_32x46)  58.0   55.4   -2.6 (VIOLATED)

Figures
-------

Utilization is the area of all cells and macros over the box around the rows
and macros. The SLVT share counts cells, without taps. A flop is behind a
gate when its clock traces through buffers and inverters to a clock gate. The
top's gated share counts its own flops and those of its four banks.

=============================== ============= ============= ============ ======
Figure                          kpd_bank      kpd_top       Target       Result
=============================== ============= ============= ============ ======
utilization (placed)            55.98%        80.28%        54% at start
standard cells in rows (placed) 49.89%        36.12%
SLVT share (placed)             7.32%         2.96%         at most 28%  pass
flops behind clock gates        99.62%        98.72%        at least 90% pass
                                (4513/4530)   (23351/23653)
=============================== ============= ============= ============ ======

The top's figures take the bank's block size from its current LEF, which
comes from the routed bank (7554 um2), while the top's placement used the
earlier, smaller bank. The gated share reads the same in the bank's placed and
routed netlists.

Capacitance after global route was compared with the bank's OpenRCX
extraction on the 1958 nets longer than 20 um of its routed layout. It misses
the target: 49.8% of nets are within 10% against 90% required, and the
median net is estimated 7.8% high. The estimate takes the set-up's per-layer
values, which read high against extraction::

    u_lookup._1633_: estimated 10.02 fF, extracted 5.74 fF, 74.6% off
    net394: estimated 4.96 fF, extracted 2.97 fF, 67.0% off

The bank's stage margins are met up to global route. Sign-off WNS is not yet
measured, so the correlation with global route is open. The flow's own
timing of the routed bank reads 138.3 ps.

=============== ========= ==========
Stage           WNS (ps)  Margin (ps)
=============== ========= ==========
placement       173.4     60
clock tree      109.2     45
global route    124.1     35
sign-off        not run   0
=============== ========= ==========

Not run
-------

- Idle against sustained power: neither sign-off run of the top exists yet.
  ``checks-power`` reads ``build/signoff/kpd_top/report.json`` and
  ``build/signoff/kpd_top.idle/report.json``, the second from a sign-off run
  with the bench's idle run as its workload.
- The top's capacitance, stage margins and scan shift on its routed netlist,
  since the top is placed only.
- Flat timing with propagated clocks and extracted parasitics at the top.

Bad inputs
----------

Each script is shown to fail on inputs kept in ``tests/cases/checks_*``
(``make checks-test``, 24 tests in about 4 s): a chain that skips a flop, a
chain list with the wrong polarity and one cut short, two partition chains
crossed at the top, a clock gate without the reset in its enable, a netlist
of other RTL, a missing netlist, a DEF with a component missing, SLVT and
gated shares and idle power beyond their limits, capacitance off on half the
nets, global route 29 ps from sign-off, a top with one bank, a path across
the banks that misses setup, and missing parasitics or sign-off reports.
