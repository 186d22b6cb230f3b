Protocol models and reference model
===================================

The rules by which Colfax-L2C orders its requests were model-checked before
the RTL of the request, arbiter, pending-miss and scrubber units was written.
Two Murphi models, checked with Rumur, cover the messages between the host and
the chip and the core pipeline from P0 to P6 cycle by cycle. A Python model of
the cache, ``model/reference.py``, gives the responses, counters and
registers that the chip must show for any sequence of requests, in request
order.

Running the models
------------------

You run both models from the repository root::

    make model

``make -f model/model.mk model`` does the same without the top Makefile.
Each model is turned into C by ``rumur``, compiled with ``gcc -O2 -mcx16``
and run. The verifiers print their progress and end with a summary. The
target fails when a model finds an error, when a ``cover`` is never reached,
or when a model runs past ``MODEL_TIME_LIMIT`` (300 s). The generated C,
the verifiers and the logs go to ``build/model/``. You can check a modified
copy with ``MODEL_SOURCE=folder`` and keep its output apart with
``MODEL_BUILD=folder``.

========  ===============================  ============  ==============
Model     File                             States        Time
========  ===============================  ============  ==============
Protocol  ``model/murphi/protocol.m``         2,731,917  36 s to 53 s
Pipeline  ``model/murphi/pipeline.m``        30,247,496  90 s to 158 s
========  ===============================  ============  ==============

The verifiers use all 15 threads of the machine, and the times spread with
the load of other jobs on it. Most of the protocol model's time goes to the
liveness proof, which Rumur runs on one thread.

Protocol model
--------------

The protocol model exchanges whole messages between a host and the chip. The
host holds memory, sends reads, writes, invalidates and fills,
and checks every response. The core handles one request at a time, with the
tags, data words, pending-miss table, victim choice, stale marks, way
retirement, MBIST and the core and link resets of the interface
specification. A message that the core does not expect in its state is an
error of the model. The host takes the data of a fill when it sends the read,
the earliest any memory controller can, so every write or invalidate that it
sends later must mark the entry stale. An invalidate stands for memory
changed behind the cache, so it carries a new value.

=====================  ==============================================
Item                   Size
=====================  ==============================================
Lines                  2, mapping to one set
Ways                   2
Words a line, values   1, 2
Pending-miss entries   2
Requests in flight     2 messages to the core, 1 response back
Host                   2 reads awaited, 3 reads and owed fills
=====================  ==============================================

A second start state checks the receive side of the link flit by flit at full
size: 32 FIFO places, ``rx_ready`` low below 20 free places, 8 link cycles
of new messages after ``rx_ready`` falls, messages of 1, 4 and 9 flits with
idle cycles allowed inside them, and a core that takes 0 to 2 flits a link
cycle. A flit is counted at the edge after its second half is sampled, and
``rx_ready`` is registered from that count and sampled by the host one edge
later. The model uses the exact count. The synchronized read pointer can only
make ``rx_ready`` fall earlier, so the exact count is the worst case.

The model checks these properties:

- Data: a hit returns the value that memory held when the read was sent, and
  every valid line holds the value of memory in the order the core handles
  requests.
- Ownership: a line is valid in one way at most, a pending line is not
  valid, two entries never share a line or a way, a live entry never names a
  retired way, a retired way is never valid and no fill writes one.
- Order: every response answers the oldest awaited read, and no response
  from before a reset or MBIST leaves after it.
- Deadlock and progress: some rule is always enabled, and from every state
  the host and core can reach a quiet state with no request, response,
  awaited read, owed fill or entry left. MBIST answers every read it has
  accepted. The receive FIFO never overflows, and the link can always go
  quiet with ``rx_ready`` high.

Pipeline model
--------------

The pipeline model steps the core one cycle at a time. In each cycle exactly
one user gets P0, in this order: the clear after a reset or MBIST, the write
slot of the lookup in P6, the next fill row, the host request at the head of
the queue, a scrub write-back, a scrub tag slot and a scrub lookup. A host
lookup reads the tag row and data row at P0, finds its miss reason and
victim at P2, corrects, merges and forms its slot at P5, and responds at
P6. Its slot lands through P0 in the cycle it spends in P6. The scoreboard is
read from the requests in flight: a write holds its data row, an invalidate
holds the set, and a fill holds the set and every row until its tag row
lands. A write or invalidate that finds no line clears its entry at P2. A
fill writes its data rows first and its tag row last. Scrub write-backs and
tag rewrites follow the drop rules of the collision table, and the scrubber
skips a set with a pending entry. An entry cleared in a cycle frees its row
or set from the next cycle on. There are no other stalls, and no bypass
besides the one for retirements given below.

=====================  ==============================================
Item                   Size
=====================  ==============================================
Sets, ways             1, 2
Lines                  2
Words a line, values   2, 2
Pending-miss entries   1
Host                   2 requests in the core, 2 reads and owed fills
=====================  ==============================================

Three start states explore separate sources of requests, so that their state
spaces add rather than multiply:

- Requests, MBIST and resets: reads, writes with and without byte enables,
  invalidates that change memory, fills, MBIST and core or link resets.
- Requests and word errors: reads, writes and fills, up to two word upsets
  (correctable or uncorrectable) in a run, and any failure may reach the
  retirement threshold.
- Requests and scrubbing: reads, writes, invalidates and fills, one scrub
  lookup of word 0 in way 0 a run, possibly with an outvoted tag copy, and
  one upset of that word. The run ends when the scrub lookup and its slots
  are done.

A write always changes its word or has a zero byte mask, since rewriting the
same value cannot expose a stale read.

The model checks these properties:

- Data: a hit returns the value of memory when the read was sent, and when
  nothing is in flight every correctable word of a valid line equals memory.
  A scrub write-back that lands never changes a word, and a tag rewrite that
  lands never changes the tag row.
- Ownership: a write or invalidate slot lands only on its own line or on an
  invalid way, no fill writes a retired way, a retirement formed by an older
  lookup never lands on a way that a younger fill has installed, and the
  invariants of the protocol model on lines, entries and retired ways hold.
- Order: every response answers the oldest awaited read.
- Deadlock and progress: the request at the head of the queue waits at most
  6 cycles in P0, every entry has its fill with the host, in the queue or in
  flight, and MBIST starts only with every accepted read answered.

Findings
--------

Each case below is a counterexample that Rumur reported, written as a
sequence of events, with the rule that removes it. Both models pass with the
three rules in place. Each case is also a scenario of
``tests/model/test_reference.py``.

Fill from before a reset or MBIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the protocol model (invariant "a valid line holds current memory"),
after a core reset and after MBIST alike:

1. The host reads line A while memory holds v0. The answer is miss, fill,
   and the host owes a fill of A with v0.
2. A core reset, a link reset or MBIST clears the pending-miss table and the
   cache, and ``rx_ready`` rises again.
3. The host writes v1 to A. The write misses, and memory holds v1.
4. The host reads A. It misses and gets a new entry.
5. The host sends the fill that it still owed from step 1. The chip matches
   it to the new entry by its line address and installs v0.
6. The next read of A hits and returns v0.

**Rule.** When ``rx_ready`` rises after a core reset, a link reset or MBIST, the
host drops every fill that it still owes. Fills carry no entry number, so the
chip cannot tell an old fill from a new one.

Error slot of an older read against a fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model (assertions "way retired after a younger fill
installed it" and "fill into a retired way"), with the collision table's rule
that a fill waits only for requests that hold its set or rows:

1. Way 1 of the set is retired and line B is valid in way 0.
2. A read of line A misses and reserves way 0. The host is told to fill.
3. A read of B enters P0 in cycle t. Its word fails and the failure reaches
   the retirement threshold. Reads hold no scoreboard entry.
4. The fill of A is accepted in the next free cycle, writes its data rows and
   lands its tag row before t + 6, so A is valid in way 0.
5. In cycle t + 6 the retirement lands on way 0, which now holds A. In
   request order the retirement came first, so the fill should have been
   dropped and counted in ``FILLS_DROPPED``.

If the fill starts later, so that the retirement lands between its data
rows and its tag row, the retirement marks the entry stale too late, and the
tag row makes the retired way valid again. The invalidate slot of an
uncorrectable word has the same timing and would clear the valid bit of A.
With four data rows the tag row lands in cycle t + 5 at the earliest, so the
case stands at full size too.

**Rule.** A fill waits in P0 until no older host lookup is in P1 to P5, so every
slot that an older lookup forms has landed before the fill's first row. This
rule implies the collision table's wait on held rows and sets, and the model
passes without that wait.

Retirement between a lookup's P0 and P2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model (invariant "a live entry never names a retired
way"):

1. Read R1 of line A, in way 0, finds an uncorrectable word. Its invalidate
   slot lands at P6.
2. Read R2 of the same word entered P0 before that slot landed, so it hits,
   finds the word uncorrectable again and reaches the retirement threshold.
   Its slot retires way 0 two cycles after R1's slot.
3. Read R3 of A enters P0 between the two slots. Its tag row shows way 0
   invalid and not retired.
4. The retirement lands and marks the entries of way 0 stale. R3 then
   reaches P2, chooses way 0 as the lowest usable invalid way and makes a
   live entry for it. Its fill would write the retired way.

**Rule.** P2 treats a way as retired when its retirement landed after the
lookup read the tag row. The error manager keeps the set and way of every
retirement of the last two cycles, and P2 adds them to the retired mask, so
a victim is never a retired way.

How the RTL meets the pipeline cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL meets the last two cases with rules of its own, which the interface
page states: a retirement lands only when no lookup of its set is between P0
and P3 and no fill or invalidate holds the set, and the invalidation after an
uncorrectable read is dropped if its set and way were written after the
read. A fill that lands before an older read's retirement of its way is
installed and then retired with the way, which loses a line but never
returns wrong data. The models check the rules written above, not these RTL
rules, and no directed bench run reproduces either case yet; the core-level
bench reaches them only through random traffic.

Rules checked
-------------

Each rule below was also removed from a scratch copy of a model to show that
a check depends on it. The table gives the check that failed.

===========================================================  ==================================================
Rule removed                                                 First failure
===========================================================  ==================================================
Host drops owed fills when ``rx_ready`` rises                a valid line holds current memory
Write to a pending line marks it stale                       a valid line holds current memory
Invalidate of a pending line marks it stale                  a valid line holds current memory
Retirement marks the entries of its way stale                a live entry never names a retired way
Victim choice skips reserved ways                            one entry a line and a way
``rx_ready`` low below 20 free places (18 tried)             receive FIFO overflow
Fill waits for older lookups to leave P5                     fill into a retired way
Retirements landed since P0 reach P2                         a live entry never names a retired way
Fill waits for held rows and for older lookups               every word at rest equals memory
Read waits on a held row                                     read returns a stale word
Write waits on a held row                                    every word at rest equals memory
Lookup waits on a set held by an invalidate                  read returns a stale word
Write miss marks a pending line stale                        every word at rest equals memory
Reset clears the tags                                        every word at rest equals memory
Reset clears the fill in progress                            read of a word that the clear left undefined
Scrub write-back dropped after another write                 scrub write-back changes a word
Tag rewrite dropped after another tag write                  tag rewrite changes the tag row
MBIST waits until every accepted request has drained         read left unanswered by MBIST
===========================================================  ==================================================

Two removals leave the pipeline model passing. Without the fill's wait on
held rows alone, the wait for older lookups still covers every case. With a
write slot kept in P6 across a reset, the slot lands after the clear on an
invalid way, which no check can see, so that part of the reset rule rests on
the reset table alone.

The link's flow control passes with 20 free places, and the FIFO then holds
31 flits at most. It also passes with 19 and overflows with 18. So 19 flits
can follow the last count that kept ``rx_ready`` high: 8 cycles of new
messages, the 8 further flits of a fill started in the last of them, and 3
flits that the latencies above leave uncounted. One more register between the
FIFO count and the ``rx_ready`` pad would use up the one place of margin.

Decisions
---------

The models needed these rules, which the interface specification does not
state:

- No check depends on which miss reason is given when several apply, so
  the protocol model gives the lowest number. The chip gives reason 1
  before 0, and 0 before 2.
- A write or invalidate that finds no line clears its scoreboard entry at
  P2, like a write miss.
- Every slot, invalidates included, forms at P5 and lands at P6.
- A fill checks its entry when it is accepted. A stale entry, or none, drops
  the fill at once, and a live entry is freed when the fill's tag row lands.
- A host request that waits on the scoreboard does not want P0, so the
  scrubber may use that cycle.
- Scrub lookups wait on held rows and sets like host lookups. The scrubber
  issues no lookup once MBIST is requested.
- A write whose old word is corrected writes the merged word and takes an
  armed data injection even when its failure retires the way, and the
  retirement then clears the line. The pipeline model forms only the
  retirement for such a write, which no check can tell apart.
- A lookup that enters P0 up to two cycles before an error slot of its set
  lands (the invalidate of an uncorrectable line or a retirement) sees the
  tag row from before it. It can hit the line that is being invalidated and
  return its word, which is correct since the line still matches memory, or
  choose its victim as if the line were still valid. The order of these
  outcomes is free.

What the models leave out
-------------------------

The protocol model leaves out the framing of messages into flits, the
transmit direction with ``tx_ready``, a link reset that cuts a response
being sent, the SPI port, counters and logs, corrected errors, which never
reach the host, the three tag copies, byte masks and more than one set. It
treats a core reset and a link reset alike, and a chip reset as either.

The pipeline model has one set, so conflicts between sets and the sharing of
the round-robin pointer between sets are not explored. A fill has two data
rows instead of four, which makes it shorter and so overlaps more requests.
The table has one entry, and at most two host requests are in the core at
once. Upsets are limited to two in a run with errors and one with scrubbing,
where the scrubber reads only word 0 of way 0 once a run. Invalidates are
left out of the runs with errors. The error manager's count is replaced by a
free choice at each failure. The March test is reduced to leaving both arrays
undefined, and the clear takes one cycle a data row. Resets are taken in one
step. The second scrub lane, ``SCRUB_GAP``, the link domain, counters, logs
and the contents of response headers are not modeled.

Reference model
---------------

``model/reference.py`` is a functional model in request order. It keeps the
tags of every set and way (tag, valid, retired), every data word with the
weight of its injected error pattern, the outvoted tag copies, the
pending-miss table, the round-robin pointer, the error manager's four
places, the counters, the error and retirement logs and the registers. It
needs only the Python 3.11 standard library.

=================================  =============================================================
Call                               Result
=================================  =============================================================
``ReferenceModel(scrub_lanes=1)``  model after a chip reset, with L scrub lanes (1 or 2)
``read(address)``                  ``Response`` (hit, miss with fill, or miss with no fill)
``write(address, value, mask)``    none
``fill(line, words)``              none, four 64-bit words
``invalidate(line)``               none
``message(flits)``                 the same, from a list of 32-bit request flits
``register_write(address, v)``     none; ``CONTROL`` writes apply resets and MBIST
``register_read(address)``         register value
``scrub(lookups)``                 runs that many scrub lookups and returns the number made
``mbist(failing_macros)``          MBIST, with a fail bit a macro as ``MBIST_RESULT`` gives it
``voter_upset(cycles)``            counts ``VOTER_UPSETS``
``reset()``                        chip reset
``Response.flits()``               response flits as they leave on the link
=================================  =============================================================

You use it by handing it every message that the chip accepts, in the order
the chip accepts it, and comparing each read's response and, at the end of a
run, every counter and log register. Messages sent while ``CORE_RESET`` is
set are discarded and counted in ``FLITS_DISCARDED``, and messages sent
while ``LINK_RESET`` is set are discarded uncounted. An
injected pattern of weight 1 or 2 is corrected and counted, weight 3 is
uncorrectable, and a word of weight 4 or more raises ``Unpredictable``,
since the decoder may then miscorrect it or miss it. Two outvoted copies of
one tag bit raise ``Unpredictable`` as well. Call ``scrub()`` when the bench
has given the scrubber idle cycles, and accept either outcome inside the
order-free windows listed under Decisions.

The reference model also fixes these points of detail:

- A write hit with a zero byte mask writes the word back, counts in
  ``WRITE_HITS`` and takes an armed data injection.
- A data injection armed during a write that misses waits for the next write
  hit or fill.
- ``TAG_COPY`` = 3 names no copy, so the tag injection disarms and changes
  nothing.
- A fill writes its way's whole field in all three copies, so it also
  repairs an outvoted copy of that field. An invalidate writes the valid bit
  alone and a retirement the valid and retired bits, so an outvoted copy
  elsewhere in the field stays until the scrubber or a fill rewrites it.
- Every lookup that finds an outvoted copy in its set counts once in
  ``TAG_REPAIRS`` and logs the lowest way concerned.
- The scrubber decodes the words of valid ways only. A failure in a retired
  way is counted and logged but retires nothing again. Such a failure comes
  only from a lookup that was already in the pipeline when the retirement
  landed, so the model never meets one.
- A write or scrub lookup whose word fails is counted by its place before
  its own write-back, and that write-back then counts as the rewrite of the
  word. Every failure of one lookup is placed before any retirement it
  causes, so two scrub lanes that both reach the threshold retire newest
  first.
- MBIST clears the error manager's places. The model keeps the round-robin
  pointer, whose value after MBIST is free in the chip. ``MBIST_START``
  written while the core is in reset is ignored.

Tests
-----

``tests/model/test_reference.py`` holds 54 scenarios: normal operation,
every row of the collision table that has an outcome in request order, the
order of the miss reasons, the tag bits that each kind of tag write
repairs, the counting, order and freeing of the error manager's places, the
error, retirement, register, reset and MBIST cases of the design review, and
the three cases above in request order. The scrubber's effect on read-hit
latency is left to the bench. Each runs in well under a second. Run them
with::

    python3 tests/model/run.py

The runner prints one line a scenario and ends with ``54 passed, 0 failed``.

With the round-robin pointer left in place in a scratch copy of the
reference model, ``test_victim_lowest_invalid_then_round_robin`` fails.
