Integration
===========

``kpd_top`` is delivered as a hard block. The ingest chip places eight of them,
one per ingest port, each between a tokenizer and its column writers. The
block takes four token streams on its west edge, gives four sub-column streams
on its east edge, and has its APB port, clocks and resets on its north edge.
Its first-cut size is derived in the specification, section Sizes.

The block occupies all metal layers up to M9, with signals up to M7 and power
on M8 and M9. Chip-level wiring must therefore pass around the block.

Hand-off views
--------------

=========== ======================================================= ================
View        Content                                                 Variants
=========== ======================================================= ================
GDS         merged layout with the four bank partitions and all     one
            macros
LEF         abstract with pins, routing blockages and M9 supply     one
            pins
Liberty     timing model of the block                               SS, TT and FF
netlist     gate-level Verilog with the bank hierarchy kept         one
SPEF        extracted parasitics                                    one
SDC         clocks, port budgets and modes                          ``func``,
                                                                    ``shift``
=========== ======================================================= ================

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.7 V and 25 C, and FF at 0.77 V and 0 C.

Clocks
------

``clk`` drives the core and ``pclk`` the APB registers. The two are
asynchronous, and their rates in each mode are given in the specification,
section Modes. Both enter on the north edge. The tree of ``clk`` is balanced
inside the block from a root at its centre, and the Liberty view gives its
insertion delay. The chip tree treats the ``clk`` pin as a single sink.

``pclk`` must run whenever the core is in use or in reset. The minimum length
of a core reset is counted partly in ``pclk`` periods, core register accesses
cross to the core through a handshake clocked by both sides, and the APB side
must see a core reset to end the accesses that meet it with an error.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low.
They may be asserted and released at any time relative to their clocks,
because they are synchronized inside the block. Each may be asserted alone,
and the effect of each is described in the interface specification, section
Resets, together with the minimum length of each. Both clocks must run for the
whole of that length.

After a core reset the banks sweep their tables and then return their credits,
and the token inputs stay not ready until then. No port accepts a transfer
while the logic behind it is in reset. The tokenizers and column writers
therefore need no reset sequencing with the block.

Scan and modes
--------------

``scan_en`` selects the mode as given in the specification, section Modes, and
must be held steady within a mode. All flops are muxed scan flops on the scan
chains, whose assignment to the partitions and clock domains is given in the
interface specification, section Ports of kpd_top. ``scan_en`` also drives the
test enable of each clock gate, which lets the gated flops shift. Chain lengths
are known only after scan stitching.

Supply
------

The block has one supply and one ground. Chip integration must feed both at
the M9 points given in the specification, section Power grid. The IR limit of
the block takes those points as ideal sources. The drop of the chip grid above
them comes on top of it.

Port timing
-----------

The token, sub-column and APB ports are registered inside the block, and each
tvalid and tready is driven from a flop. The budgets give the time the outside
uses after the launching clock edge (input delay) or before the capturing edge
(output delay). The block meets them with the setup uncertainty and OCV of the
specification, section Timing. The driver and load are the ones the block is
timed with.

=============== ============== ====== ========= ======== ===================== ======
Interface       Ports          Clock  Mode      In, out  Driver                Load
=============== ============== ====== ========= ======== ===================== ======
token input     ``tok*``       clk    ``func``  450 ps   BUFx2_ASAP7_75t_R     5 fF
sub-column      ``col*``       clk    ``func``  500 ps   BUFx2_ASAP7_75t_R     10 fF
output
APB             ``apb_*``      pclk   ``func``  4 ns     BUFx2_ASAP7_75t_R     10 fF
scan            ``scan_*``     clk,   ``shift`` 4 ns     BUFx2_ASAP7_75t_R     10 fF
                               pclk
=============== ============== ====== ========= ======== ===================== ======

The token budget assumes that the tokenizer abuts the block. At 1.0 GHz a
450 ps input delay leaves 520 ps inside the block after the setup
uncertainty, before OCV. Minimum input and output delays are 0.

Software
--------

The register map is given in the interface specification, section Registers.
``STATUS``, ``SEED_LO`` and ``SEED_HI`` answer at once. An access to ``CTRL``
or to a counter waits for the handshake to the core and back, which takes a
few cycles of each clock.

Start-up
~~~~~~~~

No register write is needed to start traffic. After the resets the seed
registers hold zero, the core loads its active seed from them, the banks sweep,
and the token inputs become ready. ``STATUS.CLEAR_BUSY`` reads 1 during that
sweep.

Seed change and clear
~~~~~~~~~~~~~~~~~~~~~

A new seed takes effect only through a clear. Software takes these steps:

#. Write ``SEED_LO`` and then ``SEED_HI``.
#. Write 1 to ``CTRL.CLEAR``.
#. Poll ``STATUS`` until ``CLEAR_BUSY`` reads 0.

A clear waits until all four lanes stand at a record boundary. Each tokenizer
must therefore finish the record it is sending. A lane whose stream stops
inside a record holds the clear, and the other lanes stop at their next
boundary and wait with it. The banks give their path IDs afresh after each
clear, starting from zero, and a table of IDs that the column writers keep must
be started afresh too.

A core reset loads the active seed from whatever the seed registers hold, so a
reset between the two seed writes leaves a seed that is half old and half new.
The clear of step 2 then loads the full seed, which is why it must not be
skipped.

Counters
~~~~~~~~

The counters count from the end of a core reset, saturate at ``FFFF_FFFF`` and
are not cleared by a read or by a clear. Software takes the difference between
two reads and treats a saturated value as lost. A read returns a snapshot taken
when the core took the request. A counter access that meets a core reset ends
with ``apb_pslverr`` high and should be retried once ``STATUS.CORE_IN_RESET``
reads 0, and the counters then start again from zero.

Estimates and open items
------------------------

The block has not yet been synthesized, laid out or signed off. The views, pin
positions, chain lengths, power and IR figures therefore do not exist yet. The
size and cell count in the specification are first-cut estimates.

Three kinds of figure rest on the typical-only SRAM model, which is derated by
10%, and remain estimates after sign-off. These are the SS and FF timing of
each path through a macro in the Liberty views, the macro power used in the
IR runs, and any power figure that includes the macros.

The interface specification does not yet say whether every result of a value
accepted before a clear leaves each output ahead of the first result after it.
Until it does, chip software must not infer the clear boundary from the order
of the results.
