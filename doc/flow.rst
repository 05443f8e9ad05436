Flow
====

The flow takes a level from its RTL to GDS and hand-off views in separate
stages. Each stage is a Tcl script run by the router in a session of its
own, opens the database of the stage before it, and saves its own database
under ``build/LEVEL/``. A stage reruns only when the content of one of its
inputs changes, because each keeps a stamp of the hashes of its database,
scripts, constraints and set-up (``flow/setup/stamp.py``). The tools that run
each step are listed in ``tools/README.rst``.

Stages
------

======================= =================================== ======================== ============================
Stage                   Script                              Result                   Target
======================= =================================== ======================== ============================
technology set-up       ``flow/setup/make_setup.py``        ``build/setup/``         ``make setup``
synthesis               ``tools/synth.tcl``                 ``build/synth/LEVEL/``   ``make synth LEVEL=LEVEL``
floorplan               ``flow/LEVEL/floorplan.tcl``        ``1_floorplan.odb``      ``make LEVEL-floorplan``
power grid              ``flow/LEVEL/pdn.tcl``              ``2_pdn.odb``            ``make LEVEL-pdn``
scan swap               ``flow/LEVEL/scan.tcl``             ``3_scan.odb``           ``make LEVEL-scan``
placement and stitching ``flow/LEVEL/place.tcl``            ``4_place.odb``, DEF,    ``make LEVEL-place``
                                                            chains
clock tree              ``flow/LEVEL/cts.tcl``              ``5_cts.odb``            ``make LEVEL-cts``
global route            ``flow/LEVEL/grt.tcl``              ``6_grt.odb``, SPEF      ``make LEVEL-grt``
detailed route          ``flow/LEVEL/route.tcl``            ``7_route.odb``          ``make LEVEL-route``
ECO                     ``flow/LEVEL/eco.tcl``, where one   ``8_eco.odb``
                        exists
final database          ``flow/common/final.tcl``           ``final.odb``, DEF,      ``make LEVEL-final``
                                                            netlist, SPEF
GDS merge               ``flow/common/gds_merge.py``        ``final.gds``            ``make LEVEL-gds``
hand-off views          ``flow/common/write_views.tcl``     ``views/``               ``make LEVEL-views``
======================= =================================== ======================== ============================

``make views`` builds the GDS and views of every level. A top with
partitions has its own final database and GDS merge scripts, and its stages
after placement count the partition's views among their inputs. The checks
of a placed level are ``make LEVEL-check-layout`` (floorplan and scan
targets) and ``make LEVEL-early`` (sign-off's early check), and ``make
LEVEL-signoff`` runs the whole sign-off on the routed level. The project's
own checks and the result tables are targets of ``scripts/checks.mk``.

From placement on, each stage repairs timing to its setup margin and
reports its WNS against that margin. A stage stops on a constraint that
matches nothing, and from placement on also on an untimed endpoint, an
unconnected supply pin or an illegal macro. The set-up generator stops when
a value would reach beyond the kit.

A block's own files
-------------------

=============================== ==================================================
File                            Content
=============================== ==================================================
``designs/LEVEL.json``          design file: top module, RTL files, clocks and
                                resets
``rtl/``, ``tb/``               RTL and testbench
``constraints/LEVEL.sdc``       constraints of every mode, chosen by ``KPD_MODE``
``flow/LEVEL/config.tcl``       floorplan, grid, scan, placement, clock tree and
                                route settings, grouped by stage
``flow/LEVEL/floorplan.tcl``    die, macro and pin placement, found by query
``flow/LEVEL/pdn.tcl``          power grid and the drop analysis's feed points
``flow/LEVEL/*.tcl``            the other stage scripts
``signoff/LEVEL.toml``          sign-off configuration, with the locked
                                ``LEVEL.limits.toml``, the grid's
                                ``LEVEL.power.toml`` and the idle variant
``tools/``                       the level's equivalence job, beside the others
=============================== ==================================================

A top with partitions adds ``flow/LEVEL/top.mk`` (its stages' inputs),
``open.tcl`` (opening a stage with the partition's abstract and views),
``final.tcl`` and ``merge_gds.py``.

Common files
------------

=============================== ==================================================
File                            Content
=============================== ==================================================
``flow/flow.mk``                stage rules and the targets of each level
``flow/common/``                procedures, scan swap and stitching, stage
                                checks, final database, views, pictures, drop
                                estimate, GDS merge, metal-only routing and
                                the DEF comparison
``flow/setup/``                 set-up generator, kit reader and stamps
``flow/check_layout.py``        floorplan and scan check of a placed level
``tools/``                      synthesis script and the tools' make include
``scripts/``                    the project's own checks and the result tables
``sim/models/``                 macro and clock-gate models for simulation
=============================== ==================================================

A few common files name the levels: the layer plan of each level in
``flow/setup/make_setup.py``, the level list, view sources and ``views``
target in ``flow/flow.mk``, ``LEVELS`` and the test and sign-off targets in
the ``Makefile``, the check and table targets of ``scripts/checks.mk``, and
the partition that the synthesis script reads as a black box at a top.

Power estimate before routing
-----------------------------

Sign-off measures idle against sustained standard-cell power on the routed
layout alone. Before routing, ``scripts/power_estimate.py`` estimates the
same ratio at any level and at any stage from placement on:

#. The router writes the stage's netlist from its database
   (``scripts/power_estimate.tcl``). After the clock tree it holds the tree's
   buffers.
#. The simulator of the own checks runs the bench's ``workload`` and
   ``idle`` runs with that netlist in place of the level's RTL, with the kit's
   cell models and the project's macro models, at the level's clock period
   (``+period_ns`` from the design file). The kit models RVT cells only, so
   each LVT or SLVT cell is simulated as its RVT twin. A run that does not end
   with ``BENCH PASS`` stops the estimate.
#. Each run dumps every signal. The dump is cut down to the instance under
   estimate before the router reads it. A partition is priced as
   ``kpd_tb/dut/u_bank0``, as sign-off prices it. At a top the partitions are
   simulated as their RTL and kept by their ports alone.
#. The router opens the stage at TT (0.70 V) with the partition's TT view,
   sets propagated clocks from the clock tree on, estimates parasitics from
   the placement (``estimate_parasitics -placement``, also at the
   global-route stage), reads the dump (``read_vcd -scope``) and reports
   power by group.

Standard-cell power is the sum of the clock, sequential and combinational
groups, which is the total less the macro and pad groups. At a top the
macro group holds the partitions. The figure is the idle run's standard-cell
power over the workload run's, each averaged over the whole run as
sign-off averages it.

======================================= ==========================================
Target                                  Result
======================================= ==========================================
``build/LEVEL/STAGE_power.txt``         the estimate of one stage (``4_place``,
                                        ``5_cts``, ``6_grt`` or ``final``)
``power-estimate-LEVEL``                the three stages before routing of a level
``power-estimate``                      the same for ``kpd_bank_1100`` and
                                        ``kpd_top_1100``
``power-estimate-calibration``          the 1.0 GHz levels, their final databases
                                        included
``power-estimate-fault``                the bank's dump read at the top's scope,
                                        which must be refused
======================================= ==========================================

The rules are in ``scripts/power.mk``. ``POWER_STAGES`` names the folder that
holds the levels' databases (``build`` by default), which may be the build
of another checkout, and ``POWER_THREADS`` the threads of each simulation and
router session (3). The working files of a stage stay in
``build/LEVEL/STAGE_power/``, without the dumps, which reach 500 MB for the
top's workload run.

An estimate fails when a run fails, when the router exits with an error or
writes a report that cannot be read, or when the dump gives activity to fewer
than 50% of the pins of the level. The router propagates activity into an
unannotated pin from the pins before it, so a share of unmatched names moves
the figure little, while a dump read at the wrong scope gives activity to the
ports alone and leaves the rest to the default. The run record named below
shows both cases. A ratio over the specification's 15% is reported and does not
fail the estimate.

The estimate after the clock tree and after global route came within 1 point
of sign-off's ratio on the routed 1.0 GHz levels. At placement the clock
tree is missing, and the ratio came out at less than half of sign-off's, so
the placement figure must not be read as a prediction. The calibration, the
bound's trial and the figures of the 1100 grade are given in the run record
Power estimate of the 1100 grade.

Power by class
--------------

``scripts/power_classes.py`` sorts the instance rows of a routed level's two
sign-off power runs, the workload run and the idle run, into classes, and
gives the cell count of each class and its power in both runs with the
leakage part. Connections are read from the level's final netlist. Every
standard-cell row falls in exactly one class, taken in the order below, and
the classes must add up to the sum of the standard-cell rows of each run,
which is the standard-cell power of the own checks. Macros and partition
instances are left out, and their sum is given below the table.

=========================== ==================================================
Class                       Found by
=========================== ==================================================
spares                      name ``eco_spare*``, each in the level's spare
                            list with its cell; a spare that an ECO took
                            counts by its cell
macro wrappers              every cell inside a RAM wrapper, whose instance
                            is the parent of a macro (``*.u_ram``,
                            ``*.u_stack``): its two clock gates, the enable
                            terms and the tie cells of the write mask
clock gates                 the other ICG cells
ungated clock tree          buffers and inverters whose input traces through
                            buffers and inverters to ``clk`` or ``pclk``
gated clock tree            buffers and inverters whose input traces through
                            buffers and inverters to a clock gate's output
hold buffers                name ``hold<N>``, split by the cone that holds
                            them (below)
port buffers                names ``<port>_port<N>`` and ``<port>_drive<N>``,
                            and at the top ``<partition>_scan_out_<k>__out<N>``,
                            each of which must reach its port or partition
                            pin through buffers
repair buffers              buffers and inverters named ``rebuffer``,
                            ``split``, ``load_slew``, ``wire``, ``max_cap``
                            or ``max_length`` with a number
registers                   flops
logic                       cells named as synthesis names them (``_<N>_``),
                            gates that the router's repair remapped
                            (``remap<N>``) and tie cells
fillers and tap cells       cell name; fillers are not in the netlist
=========================== ==================================================

A hold buffer sits at the token inputs when it lies in the fan-out of a
``tok*`` input port before the first register, clock gate, macro or
partition, and at the column ready when it lies in the fan-out of a
``col*_tready`` port. It sits at the partition edge when it lies, at the
top, in the fan-out of a partition's output pin or the fan-in of its input
pin, and in the bank between the bank's ports (``clk`` aside) and the first
or last register. The rest are interior. A buffer in more than one cone
takes the first. A level without token or column ready ports gives n/a in
those rows. Leakage is also given by threshold (cell names ending ``_R``,
``_L`` and ``_SL``), over all standard cells but fillers and taps, since
fillers come in every threshold.

The script stops when the two runs differ in their instances or cells, when
a row's instance is missing from the netlist or has another cell there, when
the netlist holds an instance without a row, on a row that fits no class,
and when the classes do not add up. It writes its table only when it
passes, so that a missing input never gives an empty class.

======================================= ==========================================
Target                                  Result
======================================= ==========================================
``power-classes-LEVEL``                 ``build/LEVEL/power_classes.txt`` of
                                        ``kpd_bank_1100``, ``kpd_top_1100`` or
                                        ``kpd_top_1100_id``
``power-classes``                       the same for every grade level whose
                                        final netlist exists
``power-classes-fault``                 five doctored copies of the grade bank's
                                        inputs, each of which must stop it
======================================= ==========================================

The rules are in ``scripts/power.mk``. ``CLASSES_BUILD`` and
``CLASSES_SIGNOFF`` name the folders of the levels and of their sign-off
runs, and ``CLASSES_ROWS`` the rows' file within a run
(``power/instances.tsv``). The power table's ungated clock figure
(``runs/tables/power.rst``) also counts the clock gates that hang on ungated
nets, which this table counts as clock gates.

Functional ECO on a routed level
--------------------------------

A late functional change is made on the routed database, not by a new run of
the flow. The frozen release keeps its RTL, bench, model and scripts, so that
make still rebuilds its database. The change sits in ``eco/NAME/``:

=============================== ==================================================
File                            Content
=============================== ==================================================
``rtl.patch``, ``tb.patch``,    the RTL, bench and model changes, applied by make
``model.patch``                 to copies under ``build/eco/NAME/src/``
``eco.mk``                      the rules of the patched copies, the ECO stage,
                                its final database, GDS merge and views
``eco.tcl``, ``procs.tcl``      the edit on the base's final database
``eco_picture.py``              picture of the added cells and new nets
=============================== ==================================================

The patched design has its own design file (``designs/LEVEL_NAME.json``) and
sign-off configuration (``signoff/LEVEL_NAME.toml``), which includes the
level's locked limits and adds a ``[frozen]`` table against the base's final
DEF. The edit script opens the base's ``final.odb``, locks every placed cell,
finds the objects that the change needs by query, adds cells and moves pins at
the net level, legalizes the new cells into free sites, unlocks the base cells
and takes up the wires of exactly the nets whose pins changed. Global routing
runs incrementally, detailed routing completes the changed nets, and the fill,
supply and antenna checks follow as in the routed stage. Its database goes
through the level's own final script into ``build/LEVEL_NAME/``.

The counter clear of release 1.2 (``eco/count_clear/``) is the first such
change. Its targets are ``make eco-count-clear`` (database, DEF, netlist,
parasitics and the new scan chain list), ``make eco-count-clear-gds`` and
``make eco-count-clear-views``.

Metal-only change on a routed level
-----------------------------------

A change after the masks are made keeps every cell and filler where it is and
changes connections alone, for example a spare cell taken off its tie net
and connected into logic. Only the nets whose connections changed are routed
again, and every other net keeps its wiring exactly. The router's own
incremental route, which the counter clear used, cannot promise that,
because it may move a neighbour's wire to make way and it routes a changed
net anew up to the level's top layer. The edit script therefore moves the
pins at the net level on the opened final database and hands the changed
nets to ``eco_route`` in ``flow/common/eco_route.tcl``:

.. code-block:: tcl

   source flow/common/eco_route.tcl
   set lefs [concat $kpd_tech_lef $kpd_cell_lefs $kpd_macro_lefs]
   eco_route $changed_nets $build_dir/eco_route -top_layer M4 -lefs $lefs
   eco_route_check $build_dir/eco_route

=============================== ==================================================
Option                          Meaning
=============================== ==================================================
``-lefs``                       technology, cell and macro LEF files of the
                                level, which the scratch session reads
``-bottom_layer``               lowest layer for new wire (``M2``)
``-first_top_layer``            highest layer for new wire in the first try
                                (``M3``)
``-top_layer``                  highest layer for new wire in the last try
                                (``M4``)
``-cover_macros``               layers closed over macros in the scratch
                                session, as the routed stage closes ``M5``
                                (none)
=============================== ==================================================

The procedure works in these steps:

#. The open database is written as ``patched.def`` in the working folder,
   with the changed nets' wiring as it was.
#. A scratch session, a new process of the same router, reads the LEF files
   and that DEF. Every other net becomes a special net whose wiring is
   copied shape by shape into special wires, which the router takes as
   fixed.
#. Global routing on the layers from the bottom layer to the try's top
   layer gives the changed nets their guides, and detailed routing completes
   each changed net on the same layers. The router completes a net whole,
   so a changed net whose own wiring runs above the try's top layer is
   routed anew below it and gives up that wiring; such a net is counted as
   lifted. Release 1.4's first script gave detailed routing the highest
   layer of the changed nets' own wiring instead, and on the spare-celled
   top of that release, where two changed address nets ran up to M7, the
   router then laid new wire on M5 to M7 on 77 of the ID register's nets.
#. A try is clean when the router reports no violation, every changed net
   with two or more pins has wire, and no changed net's wiring differs above
   the try's top layer, apart from the wiring that a lifted net gives up.
   Otherwise the next try runs one layer higher, up to
   ``-top_layer``, and the call stops with an error after the last. The first
   try starts no lower than the highest layer on which a changed pin must be
   met, so a changed net on a macro pin, which lies on M4, starts at M4.
#. The changed nets' wiring is decoded step by step, written to
   ``wires_LAYER.txt`` and encoded again into the open database, so their
   DEF entries are the same as the scratch session's.
#. Every pin of a changed net must lie on one piece of metal with its wire,
   and no wire shape may lie apart from it (``connectivity.rpt``).

``eco_route_check`` then runs the router's rule check on the whole design
and ``check_antennas``, and stops on any violation. ASAP7's LEF states no
antenna rules, so the antenna check passes by construction there. The
edit script writes the database and the DEF as any stage does.

A layer counts as changed where a net's wires cover another area or one of
its vias is gone or new, a via counting on its cut and both metal layers.
This is how sign-off's ``[frozen]`` check counts layers, so a wire cut in two
is no change, while a via removed from inside a wire changes the metal layer
around it. The router also takes away a changed net's branch to a pin that
the net has lost, and where that branch climbs above the top layer, every try
below it fails and ``-top_layer`` must be raised.

In the scratch session a held net with a non-default rule is a special net
without that rule, so new wire keeps only the LEF spacing from a clock
wire. Sign-off's routing check holds such nets to the LEF spacing as well.

``flow/common/def_compare.py`` compares the DEF before and after net by net.
It lists the nets with new wiring or connections, and for each layer the nets
that changed there, whether the layer's mask changed (the changed nets'
shapes taken together, vias included) and the wiring statements removed and
added. Given the list of nets that may change, it fails on a change to any
other net, a supply net included, and on any change outside the nets and
vias, such as a moved cell. Its cases are in ``tests/test_def_compare.py``.

The change's sign-off configuration has a ``[frozen]`` table against the
base's final DEF with ``keep = ["placement", "base_layers", "clock_tree",
"pins", "outline"]`` and the layers above the change's top layer under
``layers``, so that the check confirms which masks are unchanged.

=============================== ==================================================
Target                          Result
=============================== ==================================================
``eco-route-trial``             six gate inputs of the routed bank moved onto
                                nearby nets, the changed nets routed with every
                                other wire held, and the DEF compared, in
                                ``build/eco_route/kpd_bank_trial/``
``eco-route-faults``            the comparison failing on a held wire moved by
                                one unit, the connectivity check on an open
                                pin and the rule check on a short
``eco-route-stock``             the same change with the router's own
                                incremental route, for comparison
=============================== ==================================================

``ECO_ROUTE_LEVEL``, ``ECO_ROUTE_EDITS``, ``ECO_ROUTE_SPACING`` (least
distance between moved gates in um) and ``ECO_ROUTE_TOP`` change the trial.
Its results are in the run record Metal-only routing trial.

Speed grades
------------

A speed grade is a level of its own that runs the stage scripts of a base
level with other inputs. The 1100 grade has two such levels, ``kpd_bank_1100``
and ``kpd_top_1100``, defined in ``flow/grades.mk``. A grade is chosen by
naming its level in a target, for example ``make kpd_bank_1100-views`` or
``make kpd_top_1100-grt``. ``make synth LEVEL=kpd_top_1100`` synthesizes the
base level's top with the grade's constraints.

=============================== ==================================================
Input                           1100 grade
=============================== ==================================================
constraints                     ``constraints/LEVEL_1100.sdc`` (909 ps, budgets
                                derived again)
set-up                          ``build/setup_1100/``, written by
                                ``make_setup.py --vts RVT LVT SLVT``
settings                        ``flow/LEVEL_1100/config.tcl``, only what the
                                grade changes
netlist                         ``build/synth/LEVEL_1100/synth.v``
partition views at the top      ``build/kpd_bank_1100/views/``
stage scripts                   the base level's, unchanged
=============================== ==================================================

Each stage runs through ``flow/common/grade_stage.tcl``, which sources the
base level's script after two changes. The grade's settings are read right
after the base configuration. Where the set-up holds LVT, each setup repair
that the base script makes without Vt swaps runs twice with swaps, first with
SLVT barred and then with it, so that LVT is taken before SLVT. The stamps of
a grade's stages hash the grade's own inputs beside the base scripts, and the
grade's threads are pinned at 8 (``GRADE_THREADS``).

Setup repair restructures logic, and in the grade top it once hung two
gates on an input port's own net beside the buffer that the clock-tree stage
had put at the pin, which sign-off's electrical check fails. After every
timing repair of a grade stage, loads on an input port's net are moved back
behind that port's buffer (``keep_port_buffers``). The 1.0 GHz top never
met the case, and its scripts keep it out.

The grade's constraint files are copies of the base's in which three values
differ: the clock period (909 ps) at both levels, the bound on the
crossings and reset pins (909 ps) at the top, and in the bank the top's share
of a partition port path, which stays 400 ps but is named once, so that the
share inside the partition falls to 479 ps. Every other line is the same. A change to a constraint must therefore be made in
both files of a level, and the grade's stages and sign-off run again.

The 1.0 GHz levels keep their rules, and their set-up, constraints and stage
inputs keep the content of release 1.2 but for the RTL of the clear control and
the top, which the output buffers' term in the clear's drain changed in
release 1.7, and the counter-clear edit's procedures, which now leave scan
inputs on the core reset. ``make test-grade`` compares them with the hashes in
``tests/stage_inputs_1000.txt``, which ``scripts/stage_inputs.py write`` made
from the stamps of the release 1.7 build and the files of commit ``668bd88``;
against release 1.2's hashes exactly those four RTL files (``rtl/`` and the
counter-clear copies) and ``eco/count_clear/procs.tcl`` differ. The set-up's generator gained the ``--vts``
option, so the test checks the set-up that it writes rather than the
generator. With one added line in ``flow/kpd_bank/place.tcl`` the check fails
with "1 of 88 files differ from the reference". The same target holds the
grade's set-up (``build/setup_1100``) and the stage and synthesis inputs of
``kpd_bank_1100``, ``kpd_top_1100`` and ``kpd_top_1100_id`` by
``tests/stage_inputs_1100.txt`` (114 files, written in the same way), which
differ from release 1.5's in the same four RTL files and the same procedures
file, which the ID register's edit also reads, and in none else. The ID
top's DEF came out the same with the changed procedures. One
changed byte of ``flow/kpd_top_1100/config.tcl`` fails it with "1 of 114 files
differ".

At each stage, ``make LEVEL_1100-classes`` times the stage's database
as the stage did (routed stages with their extraction) and writes the worst
path of each planned class and the Vt shares to
``build/LEVEL_1100/STAGE_classes.txt``, and with the parasitics of the
level's last sign-off run to ``signoff_classes.txt``. ``make LEVEL_1100-gds``
merges the GDS with the kit's RVT, LVT and SLVT layouts (the top with the
grade bank's GDS in each partition), and ``make LEVEL_1100-signoff`` runs
the level's whole sign-off. The grade bank must be signed off, and its
figures recorded, before the grade top, whose ``levels`` check needs the
bank's run to say PASS and whose macro power counts each partition at that
run's power. ``make LEVEL_1100-ir`` gives
the drop estimate of the placed level.

``make grade-equiv`` proves each grade level's synthesized, placed and
routed netlists equal to its RTL, and the routed one also to its
synthesized netlist. The proofs read the grade's set-up, whose Liberty holds
the LVT cells that layout places, and they take whatever placed and routed
netlists the build holds when they run, also after an ECO. The targets and
their options are described in the tools' README, section Equivalence.

The project's own checks run on the grade's routed levels with ``make
grade-checks``, which writes to ``build/checks/kpd_top_1100``. It runs every
check of the 1.0 GHz levels with ``CHECKS_GRADE=1100``, which takes
``kpd_top_1100`` with four ``kpd_bank_1100`` partitions and reads cell LEF and
Liberty files from ``build/setup_1100``, so that the LVT cells are found. The
clock periods, the func constraints, the drop limits, the macros' power and
the feed points are read from each level's sign-off configuration and the
files that it includes. The idle power runs take
``signoff/LEVEL_1100.idle.toml``. ``make eco-id-register-checks`` runs the
same checks on ``kpd_top_1100_id`` beside the grade bank, with the patched
RTL, the level's own sign-off runs and ``signoff/kpd_top_1100_id.idle.toml``,
and reads the stage figures of ``kpd_top_1100``. It writes to
``build/checks/kpd_top_1100_id``.

=============================== ==================================== ==============
Check                           Limit at 909 ps                      Taken from
=============================== ==================================== ==============
bank reset, minimum length      8 ``clk`` periods, 7.272 ns          interface
drop, partition and top         0.65% and 1.85%                      grade limits
drop summed per rail            2.5%                                 requirements
macro power of the estimate     3.3 mW a 128x64, 1.65 mW a 32x46     grade limits
=============================== ==================================== ==============

Every other limit is the 1.0 GHz grade's. ``CHECKS_BUILD`` points the checks
at the build of another checkout, and ``CHECKS_IDLE_DIR`` then takes the idle
runs. An idle run reads the level's files at the paths that its configuration
names, under ``build/`` of the checkout that runs it.

Some checks stop rather than judge inputs that do not belong together. The
idle figure stops when the idle run read another DEF than the sustained run.
The summed drop stops when the partition's run did not read the GDS that the
top's run placed, or when the top's levels check did not pass, since the
top's drop then counts each partition at its Liberty view's power. Area and
flat timing stop on a cell that no LEF or Liberty file of the set-up holds.
Flat timing also stops when the partition's constraints hold no derate on a
library cell, or one that matches no cell of the flat netlist, since the way
macros' 10% is set only there. ``make compact-checks-fault`` gives it the
bank's constraints without that derate, and it must stop.
``make grade-checks-fault`` runs area and flat timing with the 1.0 GHz
set-up and the summed drop with the 1.0 GHz partition's run, and each must
stop.

Spare cells
-----------

The grade levels hold groups of spare cells for later changes in metal
alone. A group takes two rows of about 3.8 um and holds:

========================== ========== ======================================
Cell                       Count      Wiring
========================== ========== ======================================
``SDFHx1_ASAP7_75t_R``     2          clock from the group's gate, D and SI
                                      on the flop's own QN, SE on ``scan_en``
``ICGx1_ASAP7_75t_R``      1          clock from the nearest clock net of
                                      its domain behind a functional
                                      gate, ENA and SE on ``scan_en``
``BUFx2_ASAP7_75t_R``      2          inputs on the group's tie-low cell,
``INVx1_ASAP7_75t_R``      2          outputs open
``NAND2x1_ASAP7_75t_R``    2
``NOR2x1_ASAP7_75t_R``     2
``AO21x1_ASAP7_75t_R``     1
``OA21x2_ASAP7_75t_R``     1
``XOR2x1_ASAP7_75t_R``     1
``TIEHIx1_ASAP7_75t_R``    1          output open until a change needs it
``TIELOx1_ASAP7_75t_R``    1          the gate inputs of the group
========================== ========== ======================================

The fractional drive sizes are barred by the set-up, so every gate is the
smallest whole size, and a group covers 2.027 um2. The flops are of the cell
that scan insertion uses, so that a used spare joins a chain by metal. The
gate is closed in the functional mode, and the flops form live but idle
logic whose only paths run from each flop to itself.

The count and pitch follow from release 1.3's standard-cell area of each
grade level and the area of its rows (macro halos and the channels between
partitions hold no rows):

=============================== ============== ==============
Figure                          kpd_bank_1100  kpd_top_1100
=============================== ============== ==============
standard-cell area, release 1.3 3,292.5 um2    4,183.3 um2
2% of it                        65.9 um2       83.7 um2
groups at 2.027 um2             32.5           41.3
area of the rows                5,778 um2      8,757 um2
extent of the rows              122.1 x 58.6   254.3 x 37.5
pitch (``spare_pitch``)         13.3 um        17.0 by 12.5 um
grid                            9 by 4         15 by 3
grid points without room        2              0
groups placed                   34             45
spare area                      68.9 um2       91.2 um2
=============================== ============== ==============

In the bank the pitch is the square root of the row area over the group
count. The top's rows form a band 37.5 um high, which holds three lines of
groups, and 15 groups across at 17.0 um keep every point of the band within
about 10.5 um of a group, as the bank's grid does. Two of the bank's points
fall on the way macros. The domain of a group is ``clk``, except inside the
box of the ``pclk`` registers, enlarged by half a step, where two of the
top's groups take ``pclk``.

The groups go in through ``flow/common/grade_stage.tcl`` and
``flow/common/spare_cells.tcl`` in the placement stage, right after the
chains are stitched and before the incremental placement, so that no chain
takes a spare flop and the placer works round the groups. Each group lies on
the free two-row span nearest its grid point. Its cells are fixed, and the
gates, tie cells and tie nets are also marked dont-touch. The placement
stage writes ``spare_cells.txt`` (instance, cell, place, group, domain),
and every later stage checks that each listed cell is still there, of its
cell, in its place and fixed, and that no other cell bears the prefix. The
list is copied to ``views/spare_cells.txt`` as a hand-off view.

Three further changes in the wrapper are due to the spares:

* The timer takes a clock gate whose enables are both held at 0 as a
  constant output, so under the functional case analysis the spare flops
  have no clock and the stage's constraint check lists their clock pins,
  while sign-off's ``constrained`` check times them. With spares the stage's
  check runs with ``scan_en`` free.
* The tree builder balanced each spare gate's two idle flops against the
  registers with chains of delay buffers ahead of the gate, which put 270
  buffers and two levels into the bank's tree. The spare flops come off
  their gate while the tree is built, so that the gate is a sink like a
  register, and go back on its output afterwards. Their latency then
  exceeds the gate's by the gate's delay, and it matters to no path, since
  each flop times only against itself.
* As sinks of the tree, the spare gates drew ungated branches to every group,
  above every functional gate: the bank's ungated tree grew from 28 to 87
  cells and its idle power from 9.33% to 15.31% of sustained, and the top's
  from 11.53% to 17.59%. The spare gates now also come off the tree while it
  is built, and then each goes on the nearest clock net of its own domain
  that lies behind a functional clock gate (``spare_gates_on_gated_nets``),
  counting from the pins on the net; nets that clock a macro are left out.
  Such a net stops while its unit is idle, and the spare gate adds a pin and
  a short wire to it and no buffer. The nets are leaf nets of 10 to 25
  registers, and the farthest gate lies 21.9 um from its net in the bank
  and 27.7 um at the top. Two other ways were tried and dropped: with the
  gates hung on the nearest ungated leaf after the tree, a leaf took a wire
  of up to 62 um and sign-off's port skew (77 ps against 45 ps) and clock
  slew failed in the bank; with the gates on the nearest net of any level
  of the tree, the trunks took the loads.
* In the bank's placement with the spare groups, the tree builder formed
  leaf clusters of 8 to 16 registers, against 20 to 25 in release 1.3, and
  came out two levels deeper and about 100 ps later. ``cts_sink_cluster``
  holds the clusters to 24. The tree then still had a buffer of fanout one
  behind its root buffer, which release 1.4 kept: its bank was about 30 ps
  later than release 1.3's, the top put a buffer ahead of its band's root to
  meet the partitions, and the top's 16 output and lane input gates, whose
  enables come from ports timed against the band's mean, each took one
  ``BUFx4`` of clock delay. Release 1.5 takes that buffer out of the bank's
  tree and builds the top's band tree without either (section Power steps of
  the 1100 grade).

The own checks read each grade level's ``spare_cells.txt``, and at
``kpd_top_1100_id`` also ``spares_used.txt``, whose cells count as logic
again. A listed cell that the layout, netlist or power report lacks, or has
as another cell, stops the check, since the list then belongs to another
layout.

=============================== ==================================================
Check                           Spare cells
=============================== ==================================================
scan shift                      The spare flops are listed by name and count. A
                                spare flop in a chain fails, as does any other
                                flop outside the chains.
flops behind clock gates        The share is given with and without the spare
                                flops, and each must meet the limit.
area                            The spare area is given beside the logic's
                                starting utilization, which is taken from the
                                scan stage's cells and macros over the core, as
                                the floorplan sets it (54% in the partition).
idle against sustained power    The spares' power is given for both runs, with
                                the idle ratio that the level would have without
                                it. Only the ratio with the spares is judged.
=============================== ==================================================

The spares' power is read from the sign-off run's power report by instance
(``power/instances.tsv``) and is the sum of three parts:

* the rows of the spare cells themselves, which hold their leakage and the
  internal power of the spare gates' clock pins,
* the rows of buffers and inverters whose every load is a spare cell, such as
  a tree buffer that drives spare gates alone,
* on every other net that reaches a spare's input, the driver's switching
  power times the share of the net's capacitance that the spare pins take.
  The wire capacitance comes from the run's parasitics at the power corner
  and the pin capacitance from the typical Liberty files of the set-up.

The report books a net's switching power to its driver, so the third part
splits that row by capacitance. On three clock leaf nets of the grade bank,
the driver's switching power over the square of the supply (0.7 V) and the
clock frequency gave the nets' wire and pin capacitance to within 0.01 fF, so
the split follows the report's own model. The wire to a spare pin is not separated from the
rest of its net and counts with the other loads, and clock buffers that
drive spares and registers together count with the registers.

Power steps of the 1100 grade
-----------------------------

Release 1.5 lowers the grade's standard-cell power, and idle power above
all, with four steps in the grade's wrapper and settings. None of them
changes a 1.0 GHz stage input.

The partition's tree. With the spare groups in its rows the tree builder put
a buffer of fanout one right behind the root buffer at the clock pin, which
delays every register of the bank by one stage. With
``cts_single_root_stage`` set, the wrapper takes such buffers out after the
tree is built and hangs their loads on the root buffer's net
(``single_root_stage``); the log line reads "clock tree: clkbuf_1_0__f_clk
taken out behind the root buffer, 2 loads on clknet_0_clk".
``make build/LEVEL/tree_figures.txt`` writes the tree's buffers, gates,
depth and latency at SS after the tree stage.

The top's tree. With the partition's insertion delay back at release 1.3's,
the top builds its band's tree with no buffer ahead of the root
(``band_stages_max 0``), and the 16 output and lane input gates take their
clock from the tree as it is built. The partitions' registers come out within
the 30 ps window of the band's mean that the tree stage checks.

Token data hold delay. After every hold repair of the top's tree and
global-route stages, ``flow/common/token_hold.tcl`` takes out the delay
buffers on ``tok*_tdata`` that hold does not need and moves the rest behind
the gates that qualify each bit with ``tok*_tvalid``, where the setup slack
through the gate stays at the floor (60 ps after the tree, 50 ps at global
route). Behind the gate the delay is quiet while valid is low. It prints the
buffers by place before and after, and ``make build/kpd_top_1100/STAGE_token_hold.txt``
fails where delay stands ahead of a gate that has room for it behind, or where
a token register misses hold.

Power recovery. ``flow/common/power_recovery.tcl`` returns LVT and SLVT cells
to RVT and then downsizes cells, one at a time, and keeps a change only while
every path through the cell and its input drivers stays at the floor. It runs
with propagated clocks once in a stage, right ahead of the first hold repair,
and stops at the next stage's margin plus the largest loss recorded between
the two stages: 58 ps after the tree and 50 ps after global route in the bank
(``recovery_floor_cts``, ``recovery_floor_grt``). It refuses ideal clocks and
a floor under the stage's margin, and never touches clock cells, registers,
spares, cells on port nets or cells under ``dont_touch``. The router's own
``repair_timing -recover_power`` keeps no floor: with a setup margin it took
every change back, and without one it took the bank's tree stage from +65.4
to +22.0 ps. The top takes no recovery, since it lowers sustained power and
leaves idle power, and the top's idle ratio has the least room of the grade
(``runs/power_recovery.rst``).

Each idea is judged with ``make build/LEVEL/STAGE_power.txt`` (section Power
estimate before routing), the stage margins, and at the top flat timing on
the global-route database with the bank's routed netlist:

::

   make -f scripts/checks.mk checks-flat-timing CHECKS_GRADE=1100 \
       CHECKS_FLAT_TOP_STAGE=6_grt CHECKS_FLAT_BANK_STAGE=final

The routed levels' power by class comes from ``make power-classes`` on the
sign-off runs (section Power by class).

Compact derivative
------------------

The compact derivative lays out the 1.0 GHz part again from its RTL on
smaller outlines, as two levels of their own, ``kpd_bank_compact`` and
``kpd_top_compact``. Their netlists are synthesized into
``build/synth/kpd_bank_compact`` and ``build/synth/kpd_top_compact`` from
the same sources, constraints and set-up as the 1.0 GHz levels
(``rtl/``, and at the top the counter-clear copies), and came out identical
to release 1.2's. The stages read the 1.0 GHz set-up (RVT with SLVT on
failing paths), the 1.0 GHz constraints ``constraints/kpd_bank.sdc`` and
``constraints/kpd_top.sdc``, and run the base scripts unchanged through
``flow/common/compact_stage.tcl``, which sources the grade's wrapper
(``flow/common/grade_stage.tcl``) and adds the derivative's own steps.
``flow/grades.mk`` gives both levels the grade's make targets
(``L-place`` to ``L-signoff``), so every 1.0 GHz and grade stage input keeps
its content, which ``make test-grade`` checks against releases 1.2 and 1.5.

The settings in ``flow/kpd_bank_compact/config.tcl`` and
``flow/kpd_top_compact/config.tcl`` are read after the base's:

============================== =============================================
Setting                        Compact value and reason
============================== =============================================
``frozen_die``                 111.384 x 56.430 um (bank), 235.494 x
                               156.870 um (top), derived as in
                               ``runs/compact.rst``
``utilization``                0.65, the derivative's starting utilization
                               (``doc/specification.rst``)
``spare_pitch``                the grade's, about 2% of standard-cell area
``cts_sink_cluster``,          the grade's bank tree: clusters of up to 24
``cts_single_root_stage``      and no stage of fanout one behind the root
``recovery_floor_cts``         58 ps in the bank; no recovery after global
                               route and none at the top
``setup_floor_eco``            35 ps, the bank ECO's hold repair keeps setup
                               at the sign-off floor and 10 ps of room
``m6_edge_straps_trimmed``,    the bank's grid steps below
``row_end_straps``
``token_hold_floor``           the grade top's, 60 ps after the tree and
                               50 ps at global route
``band_stages_max``            4, the base's: the compact partitions stand
                               59 ps after the band's mean with none
``feed_array_centred``,        the top's feed array below, at least 20
``feed_array_from``,           points a rail
``feed_points_least``
============================== =============================================

The bank's grid. On the compact core of 54.27 um the bank's M6 pattern,
an odd number of straps symmetric about the core's middle with VDD at both
ends, starts one more VSS strap 0.135 um below the core's top edge, which
does not fit below it but which the grid builder lays. The stage's own
symmetry check then stops. The wrapper takes straps of the core grid that
do not fit inside the core out after the builder has run, with their vias
onto M6 and their shape in the net's pin (log line "grid: 1 M6 straps past
the core's edge taken out: VSS 55.215"), which leaves 10 VDD and 9 VSS
straps. The drop estimate of the placed trial put its worst points at the
ends of the rows cut by the way macros' halos, where a rail is fed only by
the nearest core strap of its net, up to 2.7 um back along the row. At
each such row end whose nearest strap of a net is more than half the strap
pitch back, the wrapper adds an M5 strap of that net 0.3 um inside the row
end (0.6 or 0.9 um where that place is taken), over the rows that end
there, with the vias and the M3 patches that the builder used on the
nearest strap (seven straps, "grid: VDD at 19.572 um ...").

The top's feed array. The base grid stage writes the feed points as a bump
array centred on a VSS column, which gives VDD only four columns on a die
narrower than 250 um. With ``feed_array_centred`` the wrapper writes the
points again before the grid database is saved: columns of both rails 25 um
apart and rows 50 um apart, from the point that ``feed_array_from`` gives
(0.25 and 1.5 um, chosen in ``runs/compact.rst``) or centred on the die,
each point on the nearest M9 strap of its net. The stage fails where a rail
has fewer than ``feed_points_least`` points (log line "VSS fed at 20
points, 5 columns from 25.250 um and 4 rows from 1.500 um").

Trial figures come from the same make targets as the grade's: the stage
figures, ``make build/LEVEL/STAGE_classes.txt``, ``make
build/LEVEL/tree_figures.txt``, ``make build/LEVEL/ir.figures``, ``make
power-estimate-compact`` and ``make -f scripts/checks.mk checks-flat-timing
CHECKS_GRADE=compact CHECKS_SETUP=build/setup``. The routed levels' own
checks are ``make compact-checks`` and their proofs ``make compact-equiv``.

Starting the next block
-----------------------

#. Write the RTL, the testbench, ``designs/LEVEL.json`` and
   ``constraints/LEVEL.sdc`` for every mode.
#. Add the level's layer plan (signal and clock layers, rails, straps,
   supply pins and pin layers) to ``flow/setup/make_setup.py`` and run
   ``make setup``, which writes ``build/setup/layers_LEVEL.tcl``.
#. Copy ``flow/kpd_bank/`` for a partition, or ``flow/kpd_top/`` for a top
   with partitions, to ``flow/LEVEL/``, and change the path of
   ``config.tcl`` that each script sources. Set the floorplan, grid, scan and
   clock-tree values in ``config.tcl``, and rewrite ``floorplan.tcl`` and
   ``pdn.tcl`` from the block's data flow. The later stages mostly keep their
   steps.
#. Add the level to the level list and the ``views`` target of
   ``flow/flow.mk`` and to ``LEVELS`` of the ``Makefile``, and write its
   equivalence job beside the others in ``tools/``.
#. Write ``signoff/LEVEL.toml``, which includes the locked limits.
#. Run ``make synth LEVEL=LEVEL``, ``make equiv LEVEL=LEVEL``, ``make
   LEVEL-place LEVEL-check-layout LEVEL-early``, then ``make LEVEL-final
   LEVEL-gds LEVEL-views LEVEL-signoff``, and add the level to the targets of
   ``scripts/checks.mk``.
#. Record each run that decides something in ``runs/``.
