Top sign-off
============

The routed top was signed off with ``signoff run signoff/kpd_top.toml -j 4
--record`` on four threads, after the bank's own whole run had passed on the
same bank GDS and RTL. The configuration lists the top's clock-domain
crossings, the unread token bits and constant result bits, the M9 bump points
of ``signoff/kpd_top.power.toml``, and a goal on the macro group's power that
fails the run when the partitions count with no power of their own.

First run
---------

The first whole run (layout of 734e338) passed 26 checks and failed four::

    FAIL  drc          3 of 5 items passed, 1395 s
            fail rule/M7.W.2: 313 of 'Max. horizontal width of M7 : 640nm' at (112.94, 96.53) in kpd_top ...
            fail rule/V6.S.1-2-3: 3748 of 'Min. spacing between V6 : 45nm' at (116.02, 99.34) in kpd_top ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail kpd_bank: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  goals        3 of 4 items passed, 0 s
            fail macro_power_mw: 28.078 (at least 54)

The bank's own run was started again one minute after the top's and emptied
its report, so the top found neither the bank's verdict nor its power. The
goal on ``macro_power_mw`` caught the partitions standing with no load, and
the drop of that run (3.4% on VDD, 3.7% on VSS) leaves their 146 mW out. With
the bank's report back, a run of ``--only power,ir`` gave each partition the
36.55 mW of its own run, and the drop rose to 4.4% on VDD and 6.0% on VSS.

The DRC markers lie in the via stacks from M6 to M9. Each stack spanned the
whole 1.6 um M9 strap, which made its M7 pad 1.6 um wide against the deck's
640 nm, and the V6 bars stood 34 nm apart. The stacks are now held to two V6
bars (``-max_columns 2`` at a cut pitch of 0.34 by 0.1 um), which gives an
M7 pad of 0.628 um and bars 52 nm apart. Two bars carry fewer cuts than the
old stacks, so the M9 pairs stand every 5 um instead of 10, with straps of
1.5 um, to land twice as many stacks. The grid of the first run had no bump
rows near the north edge for VDD or near the south edge for VSS. The bump
array now shares its rows between the rails, with VSS half a pitch from VDD
along each row, which gives VDD 6 by 4 points and VSS 5 by 4 on this die.

The new placement left the partitions 27 to 37 ps after the band's mean in
two trials, so the clock tree stage now also tries a second buffer ahead of
the band's root and keeps it where it brings the partitions nearer (-1.7 to
-1.1 ps). Hold repair now keeps the stage's setup margin, after hold buffers
on ``col2_tready`` had taken a trial's clock tree stage to +42.1 ps against
45.

Drop experiments
----------------

Every drop below is the sign-off command's own, from ``--only power,ir`` on
a routed layout, at 182 mW, against 1.5% per rail.

=================================================== ========= ========= ==================
Grid and sources                                    VDD (%)   VSS (%)   Worst place
=================================================== ========= ========= ==================
M9 1.6 um every 10 um, full stacks, 15 + 15 points  4.36      5.98      stack macro, bank 2
same, each bump as a 16 um pad on its straps        2.82      3.45      stack macros
M9 1.5 um every 5 um, two-bar stacks, 15 + 15       5.17      6.04      bank 1, bank 2
M9 0.628 um every 2.5 um, two-bar stacks, 15 + 15   5.78      7.49      bank 1, bank 2
M9 1.5 um every 5 um, two-bar stacks, 24 + 20       4.35      5.17      stack macro, bank 0
=================================================== ========= ========= ==================

The last row is the layout as committed. Only the full stacks and the pads
stayed near or under the first figure, and neither is kept: the full stacks
break the deck, and the plan feeds the top at points, not pads. The pad row
shows how much of the drop lies where the current leaves a bump point on a
thin M9 strap. The drop is dominated by the partitions, which draw 36.55 mW
each, and by the stack macros at 7.0 mW each. Both figures are Liberty's
power of the macros plus the 3 mW and 1.5 mW that the limits add to each,
where the requirements give the 3 mW and 1.5 mW alone. At 4.1 W/mm2 over the
die, 1.5% was not reached by any grid tried.

Second run
----------

The second whole run (layout of f56afd7, bump array of the first run) passed
29 checks and failed only ``ir``::

    PASS  drc          3 of 3 items passed, 1343 s
    FAIL  ir           0 of 2 items passed, 813 s
            fail drop/VDD: 5.1733 % (at most 1.5), 36.2 mV at u_bank1 (194.238, 139.725)
            fail drop/VSS: 6.0373 % (at most 1.5), 42.3 mV at u_bank2 (64.218, 37.125)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL kpd_top (not signed off): 29 passed; failed: ir

Third run
---------

The third whole run (ab2a37c) has the shared bump rows and the same layout
as the second. It passed the same 29 checks and failed only ``ir``, now at
its lowest figure::

    FAIL  ir           0 of 2 items passed, 538 s
            fail drop/VDD: 4.3523 % (at most 1.5), 30.5 mV at g_lane[2].u_lane.u_stack.u_macro (59.738, 78.36)
            fail drop/VSS: 5.172 % (at most 1.5), 36.2 mV at u_bank0 (64.218, 139.725)
    SIGNOFF FAIL kpd_top (not signed off): 29 passed; failed: ir

The miss stands in the pending list with its figure. Timing and the other
figures equal the second run's. A fourth whole run on the same commit, with
the pending rows and the recorded figures in place, ended::

    SIGNOFF OPEN kpd_top (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, faults

Results
-------

=========================== ============ ============ ============
Figure                      First run    Second run   Third run
=========================== ============ ============ ============
setup slack (ps)            +81.2        +78.9        +78.9
hold slack (ps)             +8.3         +9.3         +9.3
global-route WNS (ps)       +61.2        +62.4        +62.4
drop VDD / VSS (%)          3.4 / 3.7    5.2 / 6.0    4.4 / 5.2
                            (no banks)
DRC rules broken            2            0            0
power (mW)                  36.0         182.1        182.1
cell area (um2)             4,121.1      4,148.3      4,148.3
tokens per cycle            3.74         3.74         3.74
checks passed               26           29           29
=========================== ============ ============ ============

The global-route WNS lies 16.5 ps from sign-off's in the second and third runs, within
the 25 ps of the correlation target. Estimated capacitance after global route
lies within 10% of extraction on 52.8% of the 5,924 nets longer than 20 um,
against 90%, with the median 3.8% high (the project's figures script on the
second layout).

Not checked
-----------

Flat timing across the hierarchy was not run on the routed top. The drop of
the two levels together is not measured: the bank's 0.90% and the top's
figure are only added. The stack macros have no layout.
