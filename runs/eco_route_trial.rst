Metal-only routing trial
========================

``flow/common/eco_route.tcl`` was tried on the routed 1.0 GHz bank before
any level has spare cells. The base is ``build/kpd_bank/final.odb`` from
``make kpd_bank-final FLOW_THREADS=4`` at ``d8e25c8``, which took about four
minutes from an empty build folder. The trial scripts are those of
``e9d659c``, run with 4 threads. The change means nothing and only gives the
router nets to complete: input A of six two-input gates, taken in name
order at least 20 um apart, moves onto the output net of the nearest other
gate within 10 um. Each edit changes two nets, so twelve nets are routed
again and the other 21,857 signal nets are held.

=============== ===== ========================== ============================= ========
Gate            Pin   Net before                 Net after                     Distance
=============== ===== ========================== ============================= ========
``_2950_``      A     ``net1272``                ``net525``                    1.05 um
``_2957_``      A     ``net1772``                ``u_response._0779_``         1.03 um
``_3014_``      A     ``_2811_``                 ``net107``                    1.08 um
``remap8612``   A     ``net517``                 ``u_lookup.u_read_stage.``    1.08 um
                                                 ``_0132_``
``remap9213``   A     ``u_lookup.u_read_stage.`` ``net8262``                   1.03 um
                      ``_0966_``
``remap9256``   A     ``u_lookup.u_read_stage.`` ``u_lookup.u_read_stage.``    1.03 um
                      ``_0934_``                 ``_1574_``
=============== ===== ========================== ============================= ========

Results
-------

``make eco-route-faults`` (which runs ``eco-route-trial`` first) and ``make
eco-route-stock`` gave these figures. The 40-edit rows come from the same
targets with ``ECO_ROUTE_EDITS=40 ECO_ROUTE_SPACING=6 ECO_ROUTE_TOP=M6``.
Layers are counted as sign-off's frozen check counts them, and the scratch
sign-off runs below found the same layers.

================================ ============== ============== ============== ==============
Figure                           Held, 6 edits  Router's own,  Held, 40 edits Router's own,
                                                6 edits                       40 edits
================================ ============== ============== ============== ==============
nets routed again                12             12             80             80
other nets changed               0              0              0              1 (``net99``)
top layer for new wire           M4             M6             M6             M6
layers changed                   M1 to M4       M1 to M6       M1 to M6       M1 to M6
masks changed                    M1 to V3       M1 to M6       M1 to M6       M1 to M6
router violations, whole design  0              0              0              0
antenna violations               0              0              0              0
routing time                     5.8 s          1.1 s          9.8 s          1.6 s
================================ ============== ============== ============== ==============

The held route took two tries. Up to M3 the router was clean, but it took
the branch of ``u_lookup.u_read_stage._0934_`` to the pin that the net had
lost, and with it a VIA34::

   eco route: u_lookup.u_read_stage._0934_ changes M4, above M3
   eco route: u_lookup.u_read_stage._0934_ changes V3, above M3
   eco route: new wire up to M3, violations 0 unrouted 0 above 2
   eco route: new wire up to M4, violations 0 unrouted 0 above 0
   eco route: 12 of 12 nets copied with new wire up to M4 in 5.8 s

The via sat inside an M4 wire, so the M4 mask is unchanged, while the frozen
check counts M4 as changed. Each try's detailed route took 2.1 to 2.4 s of
wall time. Other runs of the same target took 7.0 to 7.5 s, and the last
three wrote the same DEF (SHA-256 beginning ``c40267d09498``). The
changed nets' DEF entries written from the database are identical to those
of the scratch session, checked once by writing the scratch session's DEF. The whole
``make eco-route-trial`` took about 20 s and ``make eco-route-faults`` 31 s.

The comparison of the held route's DEF with the base::

   nets with new wiring: 12
   nets with new connections: 12
   sections changed besides the nets: none
   layers changed: M1 V1 M2 V2 M3 V3 M4
   layers whose mask changed: M1 V1 M2 V2 M3 V3

The router's own incremental route completes the changed nets in place and
routes each of them anew, so its layers reach M6 for six edits. With 40
edits it also moved ``net99``, which no edit touched, on M3 to M5. The held
route of the 40 edits needed M6 for two nets, ``u_lookup._1929_`` and
``u_lookup.u_read_stage._0478_``, whose lost branches climbed to M6. It
counted 7 and 3 changes above M4 and M5 in one run and 8 and 4 in the next,
so the router's threads do not give the same tries each time.

Faults
------

``make eco-route-faults`` caught each of its cases::

   build/eco_route/kpd_bank_trial/shifted.def: 1 nets outside the list changed, such as _0001_
   caught a held wire moved by one unit
   caught open pin: 1 pins or shapes not connected
   caught short to _0001_: eco route: 3 router violations, see build/eco_route/kpd_bank_trial/faults/drc.rpt

The open pin is ``rebuffer236/A`` of ``_2811_``, whose last path was left
out. The short is an M2 segment of ``_2811_`` laid over a wire of ``_0001_``,
which the rule check reports as a short, a corner spacing and a dead end.
``tests/test_def_compare.py`` adds eight cases of the comparison.

Sign-off
--------

A scratch configuration in the build folder, with ``[frozen]`` against
``build/kpd_bank/final.def``, ``keep = ["placement", "base_layers",
"clock_tree", "pins", "outline"]`` and M4 to M9 under ``layers``, was run as
``signoff run ... --only frozen,routing --out build/signoff/scratch -j 4`` on
the held route's DEF (2 min)::

   FAIL  frozen       15 of 16 items passed, 76 s
           fail layer/M4: 1 changes: u_lookup.u_read_stage._0934_ (VIA34 gone from 81.513 52.716)
   PASS  routing      6 of 6 items passed, 119 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Placement, base layers, clock tree, pins, outline and every layer from V4 to
M9 passed, with ``nets_rerouted`` 12 and no cell added, removed, resized or
moved. The routing check found no open, short or rule marker. With every
layer listed, the frozen check failed M1, V1, M2, V2, M3, V3 and M4 alone.
The same run on the router's own route failed every layer from M1 to M6
(``nets_rerouted`` 12 for six edits and 81 for 40). The held 40-edit route
passed routing and failed M1 to M6 with ``nets_rerouted`` 80.

Not checked
-----------

The antenna check cannot fail on ASAP7, whose LEF states no antenna rules.
In the scratch session the clock nets are special and lose their
non-default rule, so new wire keeps only the LEF spacing from them. A
one-off comparison of the DEFs found no wire of a changed net closer to a
clock wire than the rule's spacing, while the base itself has 87 such places (80 on M2, 6 on
M3 and 1 on M4). Timing after the change was not extracted or checked, and
the trial's netlist, which means nothing, was not proved against any RTL.

The trial was run again in release 1.4's release clone, on its rebuilt
1.0 GHz bank (the same DEF), with the script that keeps new wire at or
below each try's top layer (``make eco-route-faults``)::

   eco route: scratch session on M2 to M3
   eco route: new wire up to M3, violations 0 unrouted 0 above 0 lifted 6
   eco route: 12 of 12 nets copied with new wire up to M3 in 6.2 s
   eco route: 0 router violations, 0 antenna violations

Six of the twelve nets had wiring on M4 to M6 and were routed anew on M1 to
M3, so those layers lose wire on them alone (``layers changed: M1 V1 M2 V2
M3 V3 M4 V4 M5 V5 M6``, every shape from V3 up a removal); no other net
changed. The moved held wire, the open pin and the short were caught.

