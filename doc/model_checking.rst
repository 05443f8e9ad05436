Reference and Murphi models
===========================

The lookup rules of the banks are held by a reference model in Python and
checked by two Murphi models. The reference model gives the results of
``kpd_top`` at the transaction level and checks traces of the ports against
the order-free rules of the interface specification. The Murphi models check,
at the smallest sizes at which requests collide, that the messages between
lanes, admission, bank and outputs and the cycle-by-cycle lookup pipeline of a
bank keep one ID per path, per-path order and correct data, and that neither
can deadlock.

Reference model
---------------

``model/kpd_model.py`` is written from the interface specification, sections
Path hash, Lookup, Results, Order rules, Registers and Clear, and uses only
the Python standard library. ``Lane`` folds keys into the path hash and keeps
the stack, depth, excess depth and format errors. ``Bank`` holds 128 buckets
of four ways, the 16-slot stash with the bucket of each entry, the 9-bit ID
count and the insert, conflict and table-full events. ``Result`` packs and
unpacks the 112-bit output word. ``Kpd`` joins four lanes and four banks with
the seed registers, the active seed, the counters and the clear.

Tokens are processed in the order in which they are passed to ``Kpd.token``,
and that order stands for the grant order of all banks. The design leaves the
order between lanes free, so the model gives one admissible outcome, and the
checker below judges the design's own. A clear stops each lane at its next
record boundary. Tokens given to a stopped lane are held and processed after
the sweep, in the order given. The active seed changes only at the sweep and
at a core reset. Stall counters depend on cycle timing and are not modelled,
so a read of them raises an error.

Trace files
~~~~~~~~~~~

Both commands of the model read a text trace with one event per line, in the
order seen at the ports. Text after ``#`` is ignored, and numbers are decimal
or hexadecimal with ``0x``.

=============================== ===============================================
Line                            Event
=============================== ===============================================
``reset``                       core reset, before the first token only
``preset``                      APB reset
``write ADDR DATA [error]``     APB write ended, ``error`` when PSLVERR was high
``read ADDR DATA [error]``      APB read ended with ``apb_prdata`` = DATA
``tok LANE WORD``               token of 128 bits accepted on ``tokLANE``
``col CLASS WORD``              result of 112 bits taken from ``colCLASS``
=============================== ===============================================

The trace starts after both resets, with the seed registers at zero unless
``write`` lines before a ``reset`` line set them. A ``write 0x000`` line with
bit 0 set is the clear, placed where the write ended.

Checker
~~~~~~~

``python3 model/kpd_model.py check TRACE`` replays each lane from its
accepted tokens and matches every result to an accepted value. It exits with
0 when the trace keeps the rules below, with 1 when it breaks one, and with 2
when the trace cannot be checked (a missing file, an unknown line, a counter
read while values are in flight, or a trace that ends before a lane reaches
depth 0 after a clear).

#. Every result matches a value of its lane with the same value, row and
   type. Results of one lane and one path leave each class output in the order
   in which the lane accepted the values.
#. Every value has exactly one result. A too-deep result carries ID 0 and no
   other flag.
#. Within one clear period the results of a path are either all table-full,
   with ID 0, or none is. Otherwise they carry one ID whose bits 10:9 are the
   bank, and exactly one of them is flagged new-path. That one is the first
   result of its own lane on the path and is not flagged type-conflict.
#. Each value type of a path other than the inserting one is flagged
   type-conflict exactly once, and never after a lane has already sent that
   type on the path.
#. Different paths of one bank carry different IDs, and the counts of a
   bank's IDs in one clear period run from 0 without a gap.
#. At most 16 paths of a bank lie beyond the four ways of their bucket. A
   table-full result needs its bucket and the stash full, or all 512 IDs used,
   by the end of its clear period.
#. ``INSERT_COUNT``, ``CONFLICT_COUNT``, ``FULL_COUNT`` and ``FORMAT_COUNT``
   reads equal the flagged results and format errors before them, and are
   only checked once every earlier value has its result. ``STALL_COUNT`` reads
   must not decrease. Other reads and every PSLVERR follow the register map.

The trace does not show in which cycle a lane stopped for a clear. A lane may
stop at any record boundary from three tokens before the count it had accepted
when the clear write ended up to its first boundary at or after that count.
The three tokens allow for the two-entry input buffer and one token in
processing when the core took the clear. The trace passes when one choice
of stop points keeps every rule, and each value is then checked against the
seed of its own clear period.

``python3 model/kpd_model.py expect TRACE`` prints the trace again with the
results that the model gives when tokens are granted in trace order. Its
output passes ``check``, and it gives the exact results of runs without
contention.

The tests run with ``python3 -m pytest -q model/tests`` (41 tests, under one
second). The fold vectors in them were worked by hand from the five steps of
the specification. The tests cover the lane's depth, excess and format rules,
result packing, hits and type conflicts, a bucket filled through the stash to
table-full, the ID count running out before the stash, the seed rule and
clears in mid-record. The checker must pass random four-lane workloads under
three grant orders each and results moved between lanes, and must reject
eight kinds of faulty result. ``tests/cases/model_two_lanes_two_ids.trace``,
in which lane 1 inserts lane 0's path a second time, is rejected with exit 1,
and ``tests/cases/model_two_lanes_good.trace`` is its passing form.

Murphi models
-------------

The two models lie in ``model/murphi`` and run with ``make model`` (rules in
``model/model.mk``), outside CI. Rumur (Debian package ``rumur``) generates a
C verifier, which is compiled with ``cc -O2 -mcx16 -pthread`` into
``build/model`` and run on two threads with a limit of five minutes. Each
model has a constant ``VARIANT``. Variant 0 is the design, and every other
variant plants a fault that the run must find. ``make model`` fails when the
design fails, when a faulty variant passes, or when it fails with a message
other than its own. Idle stages and empty buffer slots are left undefined, so
that they add no states.

Message model
~~~~~~~~~~~~~

``kpd_messages.m`` treats requests, queue credits, results, landing credits,
the clear and the end of the sweep as messages that are taken in any order. A
lane opens a record on one of two paths, sends values in it and closes it. A
value is granted against a queue credit. The bank looks up its queue head in
one step, sends the result against a landing credit and returns a queue
credit. For a clear, the top stops each lane at depth 0 and waits until every
request it sent has landed as a result and the last queue credit has arrived.
It then zeroes its credits, moves to the new seed and sends the clear. The
bank sweeps once its response buffer is empty, returns its credits one at a
time and reports the end of the sweep, after which the lanes resume.

A message that its receiver does not expect is an error: a request into a full
queue or during a clear, a result without a landing credit, a credit with none
out, a clear with requests queued or during a sweep, and the end of a sweep
without a clear. The model also checks one ID per path and one path per ID in
each clear period, one new-path result per path, one result per value, a
lane's results in order, counters equal to the flagged results, all queue
credits home when idle, and that no value is looked up across a sweep.
Deadlock is any state without a move other than the finished one.

Pipeline model
~~~~~~~~~~~~~~

``kpd_pipeline.m`` steps the bank and the parts of the top around it once per
clock edge, with all registers updated together. A value formed at edge t
moves as follows.

====== ========================================================================
Edge   Step
====== ========================================================================
t      admission grants it against a credit into the request register
t+1    conflict queue entry written, lanes in ascending order
t+2    pop, way macro samples the bucket, queue credit registered
t+3    compare, forwarding, stash write and ID count into the decision register
t+4    way write lands, decision moves to the write-back stage, result into
       the partition output register or the response buffer
t+5    result in the landing buffer
====== ========================================================================

A read of the way that is written on the same edge returns an undefined value,
and using it is an error. Each way's compare input comes from the decision
register if that writes the way, else from the write-back stage if it wrote
the way, else from the macro. Stash entries are flops that take a new or
updated entry at the decision edge. A pop needs room in the response buffer
for itself and for each lookup in the read and decision stages. The result
bypasses the empty response buffer into the output register, and is sent only
against a landing credit. The response crossbar may take the landing head in
any cycle, which stands for the output buffer and any ``colN_tready``, and
returns the credit a cycle later. Admission priority rotates every cycle.
There are no other stalls or bypasses.

Every decision is compared with a lookup made one request at a time in queue
order on a reference table, which gives the ID, the new-path, type-conflict
and table-full flags and the conflict count. The table must equal that
reference whenever the pipeline is empty, and no two entries may hold one
path or one ID. At the output each path shows one ID and one new-path result,
and a lane's results of one path leave in order. Queue and landing credits
are conserved, and every value leaves once. For deadlock, every state that has
not drained must lose weight in one edge with no new request and the output
ready. The weight counts each request by its distance from the output and
each credit in flight, so every state drains with all credits home, and any
lane can then send again.

Sizes
~~~~~

================================ ================= =================
Item                             Message model     Pipeline model
================================ ================= =================
lanes                            2                 2
banks, buckets                   1, 1              1, 1
paths                            2                 3
value types                      1                 2
ways, stash slots                1, 1              1, 1
ID space (two start states)      1 or 2            1 or 3
queue depth                      2                 2
response buffer                  1                 3
landing buffer                   2                 2
values per lane                  2                 2
records per lane                 2                 not modelled
clears                           2                 not modelled
state size (bits)                237               388
================================ ================= =================

Three paths in one bucket of one way and one stash slot are the fewest that
give two stash inserts in a row. A response buffer of three is the least that
lets the pipeline pop on every cycle.

Results
~~~~~~~

Measured with Rumur 2025.02.02 on two threads. Times are the verifier's own
and leave out compilation, which took about ten seconds per run. The whole
``make model`` took 5 min 21 s. The failing runs stop at their first error,
and their state counts vary a little from run to run.

========= ======= ================================================ ========== ========
Model     Variant Fault and outcome                                States     Time (s)
========= ======= ================================================ ========== ========
messages  0       none, no error                                   9,228,700  67
messages  1       sweep without waiting for depth 0, value looked  62,452     0
                  up across a sweep
messages  2       clear sent before the results landed, request    6,542      0
                  arrived during a clear
messages  3       outputs held during a clear, deadlock            82,899     1
pipeline  0       none, no error                                   3,647,404  120
pipeline  1       no forwarding from the write-back stage, read    62,888     2
                  of undefined value
pipeline  2       stash slot neither reserved nor written at the   333,863    8
                  decision edge, result differs from the lookup
                  in queue order
pipeline  3       queue held while a lane waits for a credit, the  883        0
                  bank does not drain
pipeline  4       stash slot reserved at the decision edge but     314,607    7
                  written at write-back, result differs from the
                  lookup in queue order
========= ======= ================================================ ========== ========

Decisions
---------

The models had to fix the following points, which the interface
specification does not yet state. Each is proposed for it.

#. A new or updated stash entry is written whole at the decision edge. A
   reservation alone is not enough, because a value of the same path one
   request behind then misses the entry (variant 4).
#. Forwarding takes the decision register before the write-back stage, which
   holds the older entry of the same way.
#. The bank starts a lookup only when its response buffer has room for it and
   for every lookup in the read and decision stages. A response buffer of
   three entries keeps one lookup per cycle, with the result passing an empty
   buffer straight to the partition output.
#. For a clear, the top decides that a bank has drained when every request it
   sent has landed as a result and no queue credit is on its way, and only
   then zeroes that bank's credits. It needs no queue depth for this.
#. The bank that receives ``ctl_clear`` has an empty queue. It sweeps once its
   response buffer is empty, and its end of sweep (``ctl_busy`` falling after
   the last credit) lets the lanes resume.
#. Results keep leaving the outputs during a clear, and a clear cannot finish
   while results of its bank wait in a landing buffer. A ``colN_tready`` held
   low therefore holds ``STATUS.CLEAR_BUSY`` at 1 (variant 3 of the message
   model).
#. A too-deep value keeps its lane's order with the values of the path whose
   hash it carries, since it passes through that path's bank.
#. A token that waits at a lane when the lane stops for a clear, a value
   waiting for its grant included, is processed after the sweep under the new
   seed. For the tokens that a lane accepted in the last three transfers before
   the clear write ended, whether they are processed before or after the sweep
   is free.
#. Counters are compared with results only when traffic has drained, because
   a counter snapshot is taken when the core takes the read.

Counterexamples and bench cases
-------------------------------

Each failing variant gives a case for the top-level testbench. The first two
are the faults of the design review, findings F2 and F3.

*No forwarding from the write-back stage (pipeline, variant 1).* Lane 1 sends
two values of one new path with one idle cycle between them, so that they pop
two cycles apart. The first inserts the path, and its way write lands on the
edge on which the second samples the bucket, so the second reads garbage.
Bench case: with the queue of the bank empty, one lane sends a value of a new
path, holds ``tvalid`` low for one cycle and sends a second value of the same
path. The second result must be a hit with the first one's ID. The same must
hold with one value of another path of the same bank in the gap.

*Stash entry written late (pipeline, variants 2 and 4).* Lane 1 fills the
bucket's ways with a first path and sends a second path, which goes to the
stash. Lane 0 sends the second path again, and its request pops on the next
cycle. Without the entry written at the decision edge it misses, and is either
inserted again with another ID (variant 2) or reported table-full (variant 4).
Bench case: fill the four ways of one bucket, then let lanes 1 and 0 send a
value of one more path of that bucket in consecutive grant cycles. The second
result must be a hit with the ID of the first. With lane 0 limited to a third
path, variant 2 also gives the review's case of two new paths in one stash
slot, which the table-full run already covers with consecutive stash inserts
of different paths.

*Queue held while a lane waits (pipeline, variant 3).* With both credits taken
and a lane holding a value, the bank stops popping and nothing moves again. The
single-bank run covers this, since there every lane stalls while the bank
drains at one result per cycle.

*Sweep before the lanes reach depth 0 (messages, variant 1).* Lane 0 opens a
record, a clear is written and the sweep runs before the record closes. The
value that lane 0 then sends carries the old seed's hash into the new table.
Bench case: write ``CTRL.CLEAR`` with a new seed while a lane is inside a
record, and send values in that record after the write. Their results must
carry the ID from before the clear, and the first value of the same path
after the clear must be flagged new-path under the new seed.

*Clear before the results land (messages, variant 2).* Lane 0 sends a value
and closes its record, and the clear reaches the bank while the request is
still on the request bus. Bench case: write ``CTRL.CLEAR`` in the cycle after
a burst of values to one bank. Every value must have its result before the
sweep, and no value may be lost or flagged new-path twice.

*Outputs held during a clear (messages, variant 3).* A result waits in the
landing buffer when a clear starts, the top stops the outputs, and the drain
that the clear waits for never comes. Bench case: write ``CTRL.CLEAR`` while
results are in flight with ``colN_tready`` high. The results must keep leaving
during the clear and the clear must finish. With ``colN_tready`` low the clear
must wait, and must finish once it rises.

Left out
--------

The models leave out the full sizes (four lanes and banks, 128 buckets of four
ways, 16 stash slots, 512 IDs, a queue of 12 and four landing credits), which
the reference model and the testbench cover. Folding, the lanes' stacks, excess
depth and format errors are left to the reference model. Neither model has
resets, the APB handshakes or the clock-domain crossings. The message model
has one value type and lets messages pass in any order, so it has no rotating
priority and no cycle timing. The pipeline model has one output class, starts
after the sweep and has no clear. With two types a conflict count cannot
saturate. Both models assume that the outputs are ready again in the end.
