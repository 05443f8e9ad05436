Bank capacitance after global route
===================================

The requirements, section Technology set-up, item (a), ask that the
capacitance estimated after global route lie within 10% of OpenRCX extraction
on 90% of the nets longer than 20 um. It is measured by
``make -f scripts/checks.mk checks-capacitance-kpd_bank``, which compares
``6_grt_ss.spef`` with the extracted ``final.spef`` and takes net lengths from
the routed DEF. The routed bank of the route record gave::

    FIGURE kpd_bank capacitance_within_pct 51.36
    FIGURE kpd_bank capacitance_median_error_pct 7.83
    MISS  kpd_bank: 51.4% of 1949 nets over 20 um within 10%, limit 90%

Each attempt below was a full rebuild of the bank from floorplan to the final
database, at queue depth 14, followed by the capacitance and stage-margin
checks.

Cause
-----

The estimate is the global route's length on each layer times the set-up's
capacitance for that layer, which is the kit's ``setRC.tcl`` value fitted on
other designs. Vias add resistance only. On the 1,949 nets the estimate lies
within 1% of that product at the median, so pin stubs add little.

The nets were split by class, and per layer the global route was set against
the detailed route of the same nets:

============ ===== ============ ============== ============ ==============
Nets         Count Within 10%   Median error   Length,      Extracted
                   (%)          (%)            global over  fF/um
                                               detailed
============ ===== ============ ============== ============ ==============
signal       1552  61.7         +4.3           1.044        0.181
clock        397   11.1         +22.5          1.087        0.151
============ ===== ============ ============== ============ ==============

Estimated capacitance per um of global route was 0.179 fF on signal nets and
0.169 fF on clock nets. Three effects were found:

- The global route is longer than the detailed route by 4.4% at the median
  on signal nets. Most of the excess lies on M2 (13,954 um against 8,069 um
  routed), while M5 carries less (11,810 um against 15,371 um).
- Clock nets, nearly all of them leaf nets behind the gates, have 17% less
  capacitance per um than signal nets after extraction. Coupling is 8.7% of
  their capacitance against 30% on signal nets, because the tree's wires have
  fewer neighbours. A single value per layer prices both classes alike.
- On one layer the capacitance of a wire depends mostly on its neighbours.
  Two nets of similar length, both mainly on M6, show this:

  ================================ ======= ========= ==========
  Net                              Length  Extracted Coupling
                                   (um)    (fF)      (fF)
  ================================ ======= ========= ==========
  ``u_lookup._1584_``              26.5    6.59      4.24
  ``u_lookup.u_read_stage._1211_`` 22.3    2.73      0.38
  ================================ ======= ========= ==========

The last effect bounds every estimate with one value per layer. With the
detailed route's own lengths and per-layer values fitted to this layout by
least squares, only 57% of the signal nets come within 10%. No set of
per-layer values can therefore reach 90%. A scale on the set-up's values
alone would reach at most 56% of all nets (at 0.95).

Attempt 1: estimates from the extraction rules
----------------------------------------------

The global-route stage has the router foretell the extraction from the kit's
``rcx_patterns.rules``, with each wire's neighbours taken from the global
route's use of the tracks around it. The router's own command sits in a hook
under ``tools/``, sourced after the stage's last ``set_wire_rc``. The
placement and clock-tree stages keep the set-up's values.

Clock nets came to 90.2% within 10% (398 nets, median +0.1%) and signal nets
to 65.1% (1,538 nets, median -2.9%). The first timing after global route
gave +47.9 ps, where the per-layer values had given +5.3 ps, so repair did
less work there and the routed layout came out about 10 ps slower. The stage
margins and the correlation with sign-off hold, the latter with 1.3 ps to
spare::

    PASS  kpd_bank: global route WNS 92.0 ps against a margin of 35 ps
    PASS  kpd_bank: sign-off WNS 115.7 ps against a margin of 0 ps
    PASS  kpd_bank: global-route WNS 92.0 ps against sign-off 115.7 ps, limit 25 ps

The largest remaining errors are lone wires that the estimate still prices
as crowded, such as ``u_lookup._1954_`` (13.95 fF estimated, 8.12 fF
extracted). The change was not adopted. It raises (a) by 19 points but
leaves (a) missed, costs 13 ps of sign-off slack and leaves only 1.3 ps of
the 25 ps allowance of (b), and the bank had already passed sign-off with
the per-layer values.

Attempt 2: per-layer values from the rules at the layers' track use
--------------------------------------------------------------------

Each layer's capacitance was worked out from the OVER and UNDER tables of the
rules at the layer's minimum width and pitch. The next track on each side is
taken as occupied with the probability of that layer's use in the global
route (M2 13.9%, M3 24.1%, M4 29.0%, M5 15.7%, M6 23.5%), and the planes above
and below as present at their own use. This gave 0.135, 0.133, 0.156, 0.133
and 0.150 fF/um for M2 to M6, set with ``set_layer_rc`` at the global-route
stage only. The estimate fell to 11.9% low at the median. A wire sees more
neighbours than its layer's mean use, because wires bunch in the channels
beside the macros and over the rows. The values were not kept.

Results
-------

=================================== ========== ======== ======== ======== ======== ============
Run                                 Within 10% Median   WNS at   WNS      Sign-off Global route
                                    (%)        error    global   routed   WNS      less sign-off
                                               (%)      route    (ps)     (ps)     (ps)
                                                        (ps)
=================================== ========== ======== ======== ======== ======== ============
set-up's per-layer values           51.4       +7.8     +110.2   +120.4   +129.0   -18.8
1, extraction rules                 70.2       -1.9     +92.0    +110.3   +115.7   -23.7
2, rules at the layers' track use   37.9       -11.9    +99.1    +106.8   not run
=================================== ========== ======== ======== ======== ======== ============

Routed WNS is the flow's own timing on its extraction. Placement (+173.4 ps)
and clock tree (+121.4 ps) are the same in every run. All runs ended with no
router violation and no overflow.

Not checked
-----------

The sign-off figure of attempt 1 comes from ``signoff run
signoff/kpd_bank.toml -j 4 --only slack``, which passed 36 of 36 items. A
whole sign-off run was not made, because (a) is still missed. Attempt 2 had
no sign-off run. The top's global-route stage still estimates from the
set-up's per-layer values, so its figure was not measured again.
