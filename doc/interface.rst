Interface
=========

Bertoua-KPD (``kpd_top``) takes four AXI4-Stream token streams, one per lane,
and gives four AXI4-Stream result streams, one per value-type class. Registers
sit behind a 32-bit APB port on its own clock. This chapter gives what is seen
at the ports and in the registers, and is the reference for verification. The
hardened bank partition ``kpd_bank`` is described at the end.

Ports of kpd_top
----------------

===================== ===== ======= ============================================
Port                  Dir   Width   Description
===================== ===== ======= ============================================
``clk``               in    1       core clock, 1.0 GHz in functional mode
``rst_n``             in    1       core reset, active low, asynchronous to clk
``pclk``              in    1       APB clock, 100 MHz
``presetn``           in    1       APB reset, active low, asynchronous to pclk
``tokN_tvalid``       in    1       token valid, lane N (N = 0 to 3)
``tokN_tready``       out   1       token ready, lane N, driven from a flop
``tokN_tdata``        in    128     token, lane N
``colN_tvalid``       out   1       result valid, class N, driven from a flop
``colN_tready``       in    1       result ready, class N
``colN_tdata``        out   112     result, class N, driven from flops
``apb_psel``          in    1       APB select
``apb_penable``       in    1       APB enable
``apb_pwrite``        in    1       APB write
``apb_paddr``         in    12      APB byte address
``apb_pwdata``        in    32      APB write data
``apb_prdata``        out   32      APB read data
``apb_pready``        out   1       APB ready
``apb_pslverr``       out   1       APB error
``scan_en``           in    1       scan shift enable, 0 in functional mode
``scan_in``           in    12      scan chain inputs
``scan_out``          out   12      scan chain outputs
===================== ===== ======= ============================================

Token and result ports are on ``clk``, APB ports on ``pclk``. A transfer
takes place on a rising clock edge at which valid and ready are both high. A
lane's input and a class's output each have a two-entry buffer, so every
tready and tvalid is driven from a flop.

While ``tokN_tvalid`` is low, ``tokN_tdata`` may change in any cycle. It is
ANDed with ``tokN_tvalid`` at the input, so such changes reach no register
and switch nothing beyond the first gate.

Scan chains 0 to 7 belong to the banks (bank B owns chains 2B and 2B+1),
chains 8 to 10 to the top's ``clk`` registers and chain 11 to its ``pclk``
registers. Chains 0 to 10 shift on ``clk`` and chain 11 on ``pclk``, both at
10 ns in shift mode. In functional mode ``scan_en`` is 0 and ``scan_out``
carries no meaning.

Tokens
------

Bits 127:126 of ``tokN_tdata`` give the kind.

========= ===== =========================================================
Kind      Code  Fields
========= ===== =========================================================
key-open  01    key fingerprint in 63:0
close     10    none
value     11    value type in 125:123, row in 87:64, value in 63:0
reserved  00    none; dropped and counted as a format error
========= ===== =========================================================

Bits not named are ignored.

Path hash
---------

Each lane keeps a 46-bit path hash ``H``, a depth ``D`` (0 to 32) and an
excess depth ``E`` (0 to 65,535). A lane starts at ``D = 0``, ``E = 0`` with
``H`` equal to the active seed. Tokens are processed in the order accepted,
one per lane per cycle at most.

============================ =================================================
Token                        Effect
============================ =================================================
key-open, ``D < 32``         push ``H``, ``H = fold(H, key)``, ``D = D + 1``
key-open, ``D = 32``         ``E = E + 1`` (saturating, see below)
close, ``E > 0``             ``E = E - 1``
close, ``E = 0``, ``D > 0``  ``H`` = popped hash, ``D = D - 1``
close, ``D = 0``             dropped, format error
value, ``E = 0``             looked up with hash ``H``
value, ``E > 0``             passed through its bank without lookup, too deep,
                             in order with the values of its lane and hash
reserved                     dropped, format error
============================ =================================================

A key-open at ``D = 32`` with ``E = 65,535`` is dropped as a format error. A
lane that stands at ``D = 0`` takes ``H`` from the active seed, never from its
stack, so ``H`` equals the active seed whenever ``D = 0``.

The fold of hash ``h`` with key ``k`` (bit 0 is the least significant, ``rotl``
rotates a 46-bit word left, ``S`` is the 4-bit substitution
``C 5 6 B 9 0 A D 3 E F 8 4 7 1 2`` in hexadecimal, input 0 first):

#. ``f = k[45:0] xor {28'b0, k[63:46]}``
#. ``t = h xor f``
#. ``r = rotl(t, 7) xor rotl(t, 23)``
#. ``s[4i+3:4i] = S(r[4i+3:4i])`` for i = 0 to 10
#. ``fold[43:0] = s[43:0]``, ``fold[45:44] = r[45:44] xor s[3:2] xor s[27:26]``

Lookup
------

Hash bits 45:44 select the bank, 43:37 the bucket and 36:0 are the tag. The
path is identified by the whole hash. Each bank holds 128 buckets of four ways
and a 16-entry stash, all empty after a clear.

A value finds its entry by tag and bucket in the four ways of its bucket and
in the stash. On a hit, the result carries the entry's path ID. If the entry
has seen a type other than the value's and not the value's own, the entry's
conflict count is raised (saturating at 127), the result is flagged
type-conflict and the bank counts a conflict event. The value's type bit is
then set in the entry. Because the count rises only when a type is seen
for the first time, it never passes 7 and its saturation is not reached in
use. The count is not visible at the ports.

On a miss, the bank allocates the next path ID: ``{bank, count}`` with the
bank number in bits 10:9 and a 9-bit count that starts at 0 after every
clear. The entry, holding the value's type as the only type seen, is written
into the lowest free way of the bucket, else into the lowest free stash slot.
The result is flagged new-path and the bank counts an insert event. If no way
and no stash slot is free, or all 512 IDs of the bank are used, nothing is
written, the result is flagged table-full with path ID 0 and the bank counts
a table-full event. A table-full result uses no ID. A later value of that
path tries again, and finds the table as full as before, since entries are
removed only by a clear.

A value at excess depth is not looked up. Its result is flagged too-deep,
with path ID 0, and it takes no table or counter action. It still passes
through the bank that hash bits 45:44 select.

Results
-------

============== ============================================
Bits           Field
============== ============================================
63:0           value
87:64          row
98:88          path ID
101:99         value type
103:102        source lane
104            new-path
105            type-conflict
106            table-full
107            too-deep
111:108        zero
============== ============================================

Value-type bits 2:1 select the output class ``colN`` (N = type >> 1).

Order rules
-----------

Where requests meet on one address or resource, the outcome is as follows.

================================== ==========================================
Case                               Outcome
================================== ==========================================
one lane, one path                 results leave in the order the lane
                                   accepted the values, on each class output
several lanes, same path, same     exactly one result of a new path is
bank, any cycles                   flagged new-path, and every result of the
                                   path carries the same ID
several lanes, same cycle, one     granted requests enter the bank's queue
bank                               in ascending lane order; the lanes granted
                                   are chosen by a priority that rotates by
                                   one lane each cycle
same bucket, requests one, two or  each sees every earlier insert and
three apart                        conflict-count update to that bucket
two inserts into the stash on      they take different slots, lowest first
consecutive cycles
ID allocation                      IDs of a bank are given in the order in
                                   which its misses leave the queue
several banks, one output class    the class takes bank heads in an order
                                   that rotates among banks; order between
                                   banks is free
different lanes or paths           no order between them
clear against traffic              see Clear; no value is looked up across
                                   the sweep, and each value keeps the path
                                   on which it was sent
counter clear against events       see Counter clear; an event whose value
                                   or token was taken after the access
                                   ended is counted, one that was done
                                   before the access started is not, the
                                   rest and every stall cycle are free
APB against core reset             see Resets
================================== ==========================================

Latency is 7 cycles without contention: a value accepted on edge ``t`` is
valid on its output from edge ``t + 7``.

Flow control
------------

Each bank has a queue of ``QUEUE_DEPTH`` requests. The top holds one credit
counter per bank. A lane's value request is granted only if its bank has a
credit. A lane whose request is not granted keeps its token, counts a stall
cycle, and drops tready once its input buffer is full. A result is sent from a
bank to the top only against a landing-buffer credit, of which there are four
per bank.

After a core reset and after every clear, the credit counters are zero and each
bank returns its own ``QUEUE_DEPTH`` credits when its sweep is done. Token
inputs stay not ready until every bank has done so.

Registers
---------

All registers are 32 bits wide, at word addresses. Counters saturate at
``FFFF_FFFF``, are zeroed by a core reset and by COUNT_CLEAR, and are not
changed by a read.

======= ====================== ====== =========================================
Address Name                   Access Description
======= ====================== ====== =========================================
0x000   ``CTRL``               W      bit 0 CLEAR: 1 starts a clear, bit 1
                                      COUNT_CLEAR: 1 zeroes the counters;
                                      reads 0
0x004   ``STATUS``             R      bit 0 CLEAR_BUSY, bit 1 CORE_IN_RESET
0x008   ``SEED_LO``            RW     seed bits 31:0
0x00C   ``SEED_HI``            RW     seed bits 45:32 in bits 13:0
0x100   ``INSERT_COUNT0..3``   R      inserts of bank 0 to 3 (0x100 + 4B)
0x110   ``CONFLICT_COUNT0..3`` R      type conflicts of bank B (0x110 + 4B)
0x120   ``FULL_COUNT0..3``     R      table-full results of bank B (0x120 + 4B)
0x130   ``STALL_COUNT0..3``    R      stall cycles of lane N (0x130 + 4N)
0x140   ``FORMAT_COUNT0..3``   R      format errors of lane N (0x140 + 4N)
======= ====================== ====== =========================================

``STATUS``, ``SEED_LO`` and ``SEED_HI`` are held in the APB domain and answer
with no wait state once the APB side is out of reset. ``CTRL`` and the
counters are core registers: an access waits (``apb_pready`` low) until the
core side has answered through a request and acknowledge handshake. A read of
a counter returns a snapshot taken when the core took the request.

An access to an unmapped or unaligned address, or a write to a read-only
register, ends with ``apb_pslverr`` high and changes nothing. Unused register
bits read zero. A read of ``CTRL`` goes through the handshake and returns
zero.

A core register access ends in one of three ways.

=========================== ===================================================
End of the access           Effect
=========================== ===================================================
``apb_pslverr`` low         taken by the core exactly once: a read returns its
                            snapshot, a write of 1 to CLEAR starts one
                            clear, and a write of 1 to COUNT_CLEAR zeroes
                            the counters once
``apb_pslverr`` high        the access met a core reset (see Resets), and the
                            core never takes it after that reset has ended
cut short by ``presetn``    a write of 1 to CLEAR starts one clear or none,
                            and a write of 1 to COUNT_CLEAR zeroes the
                            counters or not
=========================== ===================================================

A ``CTRL`` write that ends with ``apb_pslverr`` high may have been taken by the
core before the reset, but nothing of it outlasts the reset. No clear runs
because of it once the reset has ended, no counter is zeroed because of it
after that, and the tables, the active seed and the counters are those that
the reset alone gives. Every access that ends with
``apb_pslverr`` high returns zero on ``apb_prdata``.

SEED_LO and SEED_HI reset to zero with ``presetn``. To change the seed,
software writes both halves and then sets ``CTRL.CLEAR``. The lanes use an active
seed held in the core domain, which is loaded from the seed registers only by a
clear and by a core reset, so a seed write alone changes no result.

``STATUS.CLEAR_BUSY`` reads 1 from the end of a ``CTRL`` write with CLEAR set
until that clear has finished, and during the sweep after a core reset.
``STATUS.CORE_IN_RESET`` reads 1 while the core is seen in reset. Each
``STATUS`` bit shows a change in the core, an edge of ``rst_n`` included,
within 4 ``pclk`` periods.

Clear
-----

A write of 1 to ``CTRL.CLEAR`` is taken by the core, which loads a pending seed
from the seed registers as they were at the write. Each lane then goes on
accepting and processing tokens until it stands at ``D = 0`` and ``E = 0``,
and stops there. A stopped lane keeps any tokens in its input buffer and drops
tready once the buffer is full. When all four lanes have stopped, the banks'
queues, pipelines and response buffers, the top's landing buffers and the
output buffers drain, so every result of a value that a lane processed before
it stopped has left its output before the sweep. The credit counters are then
set to zero, the active seed takes the pending seed, and the banks sweep (128
cycles). Each bank then returns its credits, and the lanes resume with the
tokens they held. A clear therefore waits for every lane to reach a record
boundary.

The top decides that a bank has drained when every request it granted to that
bank has come back as a result and no queue credit is on its way, so it needs
no knowledge of the bank's queue depth. Results keep leaving the outputs
during a clear, and ``STATUS.CLEAR_BUSY`` stays 1 until every result of a
value processed before the sweep has left its output, so an output held by
its ``colN_tready`` holds it at 1. A token that waits in a stopped lane is
processed after the sweep, under the new seed. For the last three tokens that
a lane accepted before the ``CTRL`` write ended, the order against the sweep
is free, and every earlier value is processed before it.

A clear written while another is in progress is run after it, with the seed
of its own write. A third write waits on the bus until the queued clear
starts. Whether a ``CTRL`` write cut short by an APB reset starts a clear is
free. The core takes such a write, if at all, before the APB side has left
that reset.

Counter clear
-------------

A write of 1 to ``CTRL.COUNT_CLEAR`` (bit 1) zeroes all twenty counters,
saturated ones included. It goes through the core handshake like every
``CTRL`` write. COUNT_CLEAR was added in release 1.2. Release 1.1 ignores
bit 1, so a write of 2 changes nothing there and a write of 3 acts as a
write of 1.

With bit 1 alone, the core zeroes the counters when it takes the write. Such
a write needs no clear slot, so it takes effect at once even while a clear
is in progress or queued, and never waits for one. It starts no clear, stops
no traffic, changes neither STATUS bit and leaves a clear in progress or
queued as it was.

No port shows when an event reaches its counter, so the outcome is stated
at the ports, against the access that carries the write. The access starts
with the rise of ``apb_psel`` and ends at the ``pclk`` edge at which
``apb_pready`` is seen high. A token or value is taken at the ``clk`` edge of
its transfer, and a result leaves at the ``clk`` edge of its transfer.

=============================== ================================= ===================================
Event                           Counted if                        Not counted if
=============================== ================================= ===================================
insert, conflict or table-full  its value was taken after the     its result left before the access
of bank B                       access ended                      started
format error of lane N          its token was taken after the     lane N took three further tokens
                                access ended                      before the access started
stall cycle of lane N           free                              free
=============================== ================================= ===================================

An event that meets neither condition may be counted or not. A lane's input
buffer holds two tokens, and its head is the token in processing. A stall
count reads zero after a counter clear made while every lane was idle, until
a lane stalls again. A too-deep value counts nothing.

A write with bits 0 and 1 set starts a clear as CLEAR alone does, and the
counters are zeroed in the first cycle of that write's own sweep, when every
lane has stopped and the banks, the landing buffers and the output buffers are
empty. Every event of a value or token that the lanes process after that
sweep is counted and none before it, so the counters then hold exactly the
events of the new tables. If another clear is in progress, the write is queued
and the counters are zeroed at the sweep of its own clear, not at the one in
progress. For the last three tokens that a lane took before the write ended,
the order against the sweep is free, as for CLEAR.

A write of 1 to COUNT_CLEAR that is cut short by ``presetn`` zeroes the
counters or not. The core takes such a write, if at all, before the APB side
has left that reset, so with bit 1 alone any zeroing is done by then. A write
that ends with ``apb_pslverr`` high may have been taken before the core reset,
which zeroes the counters in any case, and zeroes nothing after the reset has
ended, as for CLEAR.

Resets
------

Both resets are active low, asynchronous at the pin, synchronized inside and
act synchronously.

A core reset (``rst_n``) alone clears the lanes, the admission and credit
logic, the banks, the landing and output buffers, the counters and the core
side of the APB handshakes. The core is in reset from within 5 ``clk`` periods
after ``rst_n`` falls. The active seed is loaded from the seed registers in
every cycle of the reset. A seed write that ends, or an APB reset that starts,
less than 4 ``pclk`` periods before ``rst_n`` rises, and a seed write that
ends less than 2 ``pclk`` periods after it rises, leave the active seed
undefined. While the core is in reset and until every bank has returned its
credits, every ``tokN_tready`` and ``colN_tvalid`` is low. The minimum
assertion is 8 ``clk`` periods and 4 ``pclk`` periods, whichever is longer,
which covers the two-stage synchronizer, the reset pipeline into the banks and
the APB side's view of it.

``pclk`` must run during a core reset and whenever the core is used, since
the reset length and the APB side's view of it are counted in ``pclk``
periods.

An APB access to a core register that meets a core reset ends with
``apb_pslverr`` high. An access meets a core reset when the APB side sees the
core in reset, as ``STATUS.CORE_IN_RESET`` shows it, at the ``pclk`` edge at
which it samples the access or at a later edge before the access ends.

An APB reset (``presetn``) alone clears the APB registers and the APB side of
the handshakes and leaves traffic, the active seed and the counters
unchanged, apart from a ``CTRL`` write that it cuts short (see Registers). The
APB side is in reset from within 5 ``pclk`` periods after ``presetn`` falls
until within 4 ``pclk`` periods after it rises, and ``apb_pready`` is low
meanwhile. The minimum assertion is 4 ``pclk`` periods.

Each side of a handshake acts on a request or acknowledge only after it has
seen that signal low since its own reset, so a request or acknowledge left
from before a reset is never taken as new. The snapshot register that carries
read data to the APB side is not reset and is loaded only for a new request,
so its data stay stable until the APB side has captured them.

Partition kpd_bank
------------------

The bank has no parameter at its instance. Its bank number comes from a tied
input.

===================== ===== ======= ============================================
Port                  Dir   Width   Description
===================== ===== ======= ============================================
``clk``               in    1       core clock
``rst_n``             in    1       synchronized core reset, active low
``ctl_bank_id``       in    2       bank number, tied at the instance
``ctl_clear``         in    1       one-cycle pulse: start a sweep
``ctl_busy``          out   1       sweep running or credits not yet returned
``req_valid``         in    4       request slot valid, one per lane
``req_data``          in    544     four request slots of 136 bits, slot L in
                                    bits 136L+135:136L
``req_credit``        out   1       one queue credit returned per pulse
``rsp_valid``         out   1       result valid
``rsp_data``          out   108     result, bits 107:0 of the output word
``rsp_credit``        in    1       one landing-buffer credit per pulse
``evt_insert``        out   1       one insert event per pulse
``evt_conflict``      out   1       one type-conflict event per pulse
``evt_full``          out   1       one table-full event per pulse
``scan_en``           in    1       scan shift enable
``scan_in``           in    2       scan chain inputs
``scan_out``          out   2       scan chain outputs
===================== ===== ======= ============================================

A request slot holds, from bit 0: tag (37), bucket (7), value type (3), row
(24), value (64) and too-deep (1). Every port is driven from a flop on one side
and captured by a flop on the other. After reset the bank sweeps its tables,
then returns ``QUEUE_DEPTH`` credits, one per cycle on ``req_credit``. A
``ctl_clear`` pulse does the same. The bank holds four landing-buffer credits
after reset.
