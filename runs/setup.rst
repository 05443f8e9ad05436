Technology set-up from the kit
==============================

The technology set-up is written by ``flow/setup/make_setup.py`` from the
ASAP7 platform in ``$FLOW_HOME`` and read by synthesis and every layout
stage from ``build/setup/``. It was generated once more into an empty folder
at commit ``b5c70c3`` (the generator itself last changed at ``25b26b0``), and
the result was compared with ``build/setup/``, which the last full run of both
levels read::

    make -f tools/tools.mk setup KPD_SETUP=build/rel/setup_check

The run read 48 kit files and took 9 s. A fresh checkout gets the same
files from ``make setup`` or from any stage target, because every stage
depends on ``build/setup/setup.json``.

Result
------

=========================== ==================================================
File                        Fresh folder against ``build/setup/``
=========================== ==================================================
``dont_use.txt``            identical
``vt_swap_pairs.txt``       identical
``rc.tcl``                  identical
``layers_kpd_bank.tcl``,    identical
``.mk``
``layers_kpd_top.tcl``,     identical
``.mk``
``setup.json``              identical
``inputs.sha256``           identical, so the kit files read have not changed
``setup.mk``, ``setup.tcl`` the same except the two lines that name the output
                            folder (``KPD_RC_TCL`` and ``kpd_swap_pairs``)
=========================== ==================================================

What the set-up tightens
------------------------

The generator stops when a value would reach beyond the kit, so the set-up
can only narrow what the platform allows.

=================== ================================== =========================================
Item                Kit                                Set-up
=================== ================================== =========================================
dont-use list       four patterns (fractional and      the kit's four, each with a written
                    x1p5 drives, scan flops, clock     reason, and eight of its own: the flop
                    gates)                             with asynchronous set and reset, the two
                                                       x4 flops whose output no scan flop of
                                                       their edge gives, both latch families
                                                       (no scan latch exists), and three
                                                       multi-bit flop families without layout
                                                       in the kit's GDS
Vt mix              RVT, LVT and SLVT libraries        RVT as the base, SLVT only as a swap
                                                       between 106 cell pairs of equal size,
                                                       pins and function, at most 28% of cells;
                                                       flops, clock gates and clock-tree cells
                                                       stay RVT, LVT is not used
signal layers       M2 to M7                           ``kpd_bank`` M2 to M6, ``kpd_top`` M2
                                                       to M7
clock layers        from M4                            ``kpd_bank`` M4 to M6, ``kpd_top`` M4
                                                       to M7
supply layers       M1 and M2 rails, M5 and M6 straps  the same layers, and M8 and M9 at
                    in the platform's grid script      ``kpd_top``
layer R and C       ``setRC.tcl`` for M1 to M7         the same values; M8 and M9 resistance
                                                       from the kit's OpenRCX rules, since
                                                       ``setRC.tcl`` gives none, for the
                                                       supply mesh only
clock wire R and C  one figure for all clock wires     the R and C of each level's clock
                                                       layers
=================== ================================== =========================================

The dont-use patterns of the three multi-bit families match no cell in the
libraries that the flow reads, so they are listed in ``dont_use.txt`` and
left out of the list that the tools get, which would warn about them.

Not checked
-----------

No stage was run on the regenerated folder. Its files equal those that the
stages read, apart from the folder name, so a run on it would read the same
set-up.
