Colfax-L2C interface
====================

Colfax-L2C is a 32 KB, four-way, look-aside cache for a host memory
controller. The host sends requests over a source-synchronous DDR link, the
chip answers every read with a hit or a miss, and after a miss that expects a
fill the host sends the line. The chip is write-through with no write
allocate, so memory always holds the current data and any line in the cache
may be dropped at any time without loss. This page gives everything that is
seen at the pins: the link, the messages, the outcome of every operation and
collision, the SPI registers, the resets and the test modes.

Pins
----

================= ===== ======= =====================================================
Pin               Dir   Side    Use
================= ===== ======= =====================================================
``rx_clk``        in    west    link clock from the host, 50 MHz
``rx_data[15:0]`` in    west    request flits, DDR; scan-in of chains 0 to 7 in shift
``rx_valid``      in    west    flit valid, sampled at the rising edge
``rx_ready``      out   west    chip can take new messages, timed to ``tx_clk``
``tx_clk``        out   east    forwarded link clock (``rx_clk`` through the chip)
``tx_data[15:0]`` out   east    response flits, DDR; scan-out of chains 0 to 7 in shift
``tx_valid``      out   east    flit valid, launched at the rising edge
``tx_ready``      in    east    host can take new messages, timed to ``rx_clk``
``clk``           in    south   core clock, 103 MHz
``rst_n``         in    south   chip reset, low active, asynchronous assertion
``spi_sclk``      in    south   SPI clock, 10 MHz at most
``spi_cs_n``      in    south   SPI chip select, low active
``spi_mosi``      in    south   SPI data in
``spi_miso``      out   south   SPI data out
``test_mode``     in    south   scan test mode, static
``scan_en``       in    south   scan shift enable, static in each mode
``mbist_en``      in    south   memory BIST request, static in each mode
================= ===== ======= =====================================================

In normal operation ``test_mode`` and ``scan_en`` must be low.

Link
----

Flit transfer
~~~~~~~~~~~~~

A flit is 32 bits. In each direction one flit can pass in every link clock
cycle, half on each edge.

On the receive side the host drives ``flit[15:0]`` on ``rx_data`` together
with ``rx_valid`` high after a rising edge of ``rx_clk``, and ``flit[31:16]``
after the following falling edge. The chip samples each half at the next edge
of ``rx_clk``. Input timing is 0.5 ns minimum and 4.5 ns maximum after the
launching edge, for every edge.

On the transmit side the chip drives ``flit[15:0]`` with ``tx_valid`` high
after a rising edge of ``tx_clk``, and ``flit[31:16]`` after the following
falling edge. Each flit is registered whole before its first half leaves.
You sample each half at the next edge of ``tx_clk``. Outputs are valid at most
5.0 ns after the launching edge, into 10 pF.

Messages and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~

Flits form messages. The first flit of a message is its header, and its
opcode fixes the length of the message. The chip tracks message boundaries in
the link domain, so the framing survives a core reset.

``rx_ready`` tells you whether you may start a new message. It is not a
per-flit handshake. Every flit with ``rx_valid`` high is taken, whatever the
level of ``rx_ready``. The rules are:

* Take E as the first rising edge of ``tx_clk`` at which ``rx_ready`` is
  low. You may start a new message in the link cycles that begin at E and
  at the seven rising edges of ``rx_clk`` after it, and never later, until
  you see ``rx_ready`` high again.
* You must complete every message that you start, with no gap rule (idle
  cycles inside a message are allowed).
* When ``rx_ready`` rises after a core reset, a link reset or MBIST, you
  must drop every fill that you still owe from before. A fill carries no
  entry number, so an old fill could otherwise match a new entry for the
  same line and install old data. On the link each of these events looks
  like flow control, so the agent that drives the link must start each of
  them itself (``CONTROL`` and ``mbist_en``) or be told of each.

The chip lowers ``rx_ready`` while fewer than 20 of the 32 places of its
receive FIFO are free, so the flits that can follow a falling ``rx_ready``
(8 cycles of new messages, then the rest of a fill started in the last of
them) always find room. ``rx_ready`` is also low while the core is in reset,
clearing, or preparing for or running MBIST, and while the link is in reset.

``tx_ready`` works the same way in the other direction. The chip samples it
at each rising edge of ``rx_clk``. It starts a response only after an edge at
which ``tx_ready`` was high, and always completes a response it has started.
At most 4 flits follow the rising edge of ``rx_clk`` at which ``tx_ready``
is first seen low, so your receive buffer must keep 4 places when it lowers
``tx_ready``. A chip or link reset can cut a response part way, with
``tx_valid`` low from then on, and you must discard such a partial
response. A core reset never cuts one.

Requests
~~~~~~~~

The opcode is in bits 31:28 of the header. Addresses are word addresses: the
byte address has 27 bits, so a word address is byte address bits 26:3 and a
line address is byte address bits 26:5.

============ ====== ======= ==============================================================
Request      Opcode Flits   Contents
============ ====== ======= ==============================================================
Read         0x1    1       ``[23:0]`` word address
Write        0x2    4       header ``[23:0]`` word address; flit 1 ``[7:0]`` byte mask;
                            flit 2 data bits 31:0; flit 3 data bits 63:32
Fill         0x3    9       header ``[21:0]`` line address; flits 1 to 8 words 0 to 3 of
                            the line, each low half then high half
Invalidate   0x4    1       ``[21:0]`` line address
============ ====== ======= ==============================================================

A word address splits into tag (bits 23:10), set (bits 9:2) and word in the
line (bits 1:0). A line address is tag (bits 21:8) and set (bits 7:0). Bit b
of the byte mask enables byte b, which is data bits 8b+7 to 8b. Bits that the
table does not name must be zero and are ignored. A header with any other
opcode is a one-flit message that is dropped and counted in
``PROTOCOL_ERRORS``.

Responses
~~~~~~~~~

Only reads are answered, and responses leave in the order of their reads.
Writes, fills and invalidates are never answered.

================ ====== ======= =============================================================
Response         Type   Flits   Contents
================ ====== ======= =============================================================
Hit              0x1    3       header; flit 1 data bits 31:0; flit 2 data bits 63:32
Miss, fill       0x2    1       header
Miss, no fill    0x3    1       header
================ ====== ======= =============================================================

Every header carries the type in bits 31:28 and the read's word address in
bits 23:0. Bits 27:24 are:

* Hit: bit 24 is set when the word was corrected on this read (one or two
  bits).
* Miss, fill: bits 25:24 give the victim way that the fill will replace.
* Miss, no fill: bits 25:24 give the reason: 0 the pending-miss table is
  full, 1 the line already has a fill pending, 2 no way of the set can take
  the line (every way is retired or already reserved by a pending fill), 3 the
  word was found uncorrectable and its line has been invalidated. When more
  than one of reasons 0 to 2 applies, reason 1 is given before 0, and 0
  before 2.

Bits 27:24 that are not named above are zero.

Operations
----------

The cache holds 256 sets of four ways. A line is 32 bytes (four 64-bit
words). Every word is stored with a 79-bit double-error-correcting,
triple-error-detecting code (see the code definition page), and every tag row
is stored in three copies that are voted bit by bit on every access.

Read
  On a hit the word is decoded, corrected if needed and returned. One or two
  bad bits are corrected and counted, and the word in the array is left as it
  is; the scrubber rewrites it. An uncorrectable word invalidates its line
  and is answered as a miss with no fill (reason 3). On a miss the chip
  allocates a pending-miss entry and chooses a victim way, and answers miss,
  fill. If it cannot (reasons 0, 1 and 2), it answers miss, no fill and
  allocates nothing, so the chip never waits for the host.

Write
  A write that hits merges its enabled bytes into the word
  (read-modify-write) and writes the word back with a new code. A byte mask
  of zero leaves the word unchanged. A write that misses does nothing to the
  array. If the old word is uncorrectable, the line is invalidated instead.

Fill
  A fill installs its line in the victim way named by its pending-miss entry,
  with data rows first and the tag row last, and frees the entry. A fill with
  no entry is dropped and counted in ``FILLS_DROPPED``, and so is a fill
  whose entry was marked stale (see below). You must not send a fill that
  answers no miss while a read of its line awaits its response or while
  that read's fill is owed, because it can take that read's entry.

Invalidate
  An invalidate clears the valid bit of the line if it is present, in all
  three tag copies. It is not answered.

Victim choice
  A way is usable when it is not retired and not reserved by another
  pending fill. The victim is the lowest-numbered usable way that is
  invalid. If every usable way is valid, the victim is the first usable way
  at or after a round-robin pointer, and the pointer then moves to the way
  after it. The pointer is shared by all sets and is 0 after every reset.
  Its value after MBIST is not specified.

Read-hit latency is 6 core cycles from the core's request register to its
response register with no contention, within the 8 allowed. One lookup,
from the host or from the scrubber, enters the pipeline in each core cycle.

Collisions
----------

Requests are handled in arrival order. The outcomes where requests meet on
one address, set or resource are:

========================================== ===============================================
Case                                       Outcome
========================================== ===============================================
Read after write to the same word          The read returns the written data. The write
                                           holds its data row until its write-back lands,
                                           and the read waits.
Write after write to the same word         Both writes take effect in order.
Read of a line after its invalidate        Miss. The invalidate holds the set until its
                                           tag write lands.
Read of a line whose fill is pending       Miss, no fill, reason 1.
Write or invalidate to a line whose fill   The write does nothing to the array and the
is pending                                 invalidate finds no line, and both mark the
                                           pending entry stale. The fill, when it comes,
                                           is dropped and counted, and the entry is freed.
Fill behind an older request to its set    The fill waits until every older request that
or to one of its rows                      holds its set or one of its four data rows has
                                           landed.
Lookup during a fill of its set            The lookup waits until the fill's tag row has
                                           landed.
Read of a line behind a write whose old    Miss. A write holds its set as well as its
word is uncorrectable                      row, because it can invalidate the line.
Lookup of a line behind a read that found  Either outcome can occur. Until the
an uncorrectable word in it, or behind a   invalidation or retirement lands (within five
request whose failing word retires its     cycles), a lookup already in the pipeline can
way                                        still hit on the other words of the line,
                                           whose data is correct because each word has
                                           its own code.
Read miss with the pending-miss table      Miss, no fill, reason 0.
full (eight entries)
Read miss with no usable way               Miss, no fill, reason 2.
Two misses to one set                      Each gets its own victim way. A way reserved by
                                           a pending fill, stale or not, is never chosen
                                           again until that fill lands or is dropped.
Way retired while a fill is pending for it The pending entry is marked stale and its fill
                                           is dropped.
Retirement or invalidation from a read,    A retirement lands only when no lookup of its
against a fill of the same way             set is between P0 and P3 and no fill or
                                           invalidate holds the set, so it never lands
                                           between a fill's rows. If the fill landed
                                           first, its line is retired with the way. The
                                           invalidation after an uncorrectable read is
                                           dropped if its set and way were written after
                                           the read.
Scrub write-back against a host write      The scrub write-back is dropped if any other
                                           write reached that row and way after the scrub
                                           read it. Host writes always win.
Tag rewrite by the scrubber against a      The rewrite is dropped if any other tag write
fill, invalidate or retirement             reached that set after the scrub read it.
Scrubber and pending fills                 The scrubber skips every set that has a pending
                                           entry.
Scrubber against host traffic              Scrub reads, corrections and tag rewrites take
                                           only cycles that no host request wants, so
                                           read-hit latency does not change.
MBIST request in mid-traffic               See MBIST below: accepted requests complete
                                           first.
Reset in mid-traffic                       See the reset table.
========================================== ===============================================

Error handling
--------------

Every word read by a host read or write, or by the scrubber in a valid
way, is decoded. One or two bad bits
are corrected, counted in ``CORRECTED`` and logged. Three bad bits are
detected, counted in ``UNCORRECTABLE`` and logged, and the line is
invalidated. Four or more bad bits can be miscorrected or pass unseen. A tag
copy that is outvoted is counted in ``TAG_REPAIRS`` and logged, and the
scrubber rewrites it from the voted row. When one lookup finds both a bad
word and an outvoted tag copy, the word is logged first (lane 0, then lane
1), so the tag copy's entry is the newest.

Way retirement
~~~~~~~~~~~~~~

The error manager follows the last four (set, way) places where a word
failed (corrected or uncorrectable) in four entries, newest first. A new
place takes the first free entry, the entries in front of it move back one,
and the oldest is dropped only when all four are in use. An entry is freed
when its way is retired, and all four are cleared by every reset and by
MBIST.

Each place counts its failures and remembers which of its four words have
failed. A further failure of such a word counts only when the word has been
rewritten by the scrubber, a host write or a fill since the lookup that was
counted, and a failure of another word of the place counts at once. One
upset in a word that is read again and again therefore counts once, while a
stuck bit still retires its way, because the scrubber rewrites the word
between failures. A failure that does not count still moves its place to
the front. A place that is dropped from the table is forgotten, so a later
failure there opens a new place and counts.

While ``RETIRE_ENABLE`` is set, a place whose count is at or above a nonzero
``RETIRE_THRESHOLD`` is retired, whether a failure or a change of either
setting brought it there. The way is retired in that set: the retired bit
is set and the valid bit cleared in all three tag copies. When one change of
a setting makes several places due, they retire one at a time, newest
first, and ``RETIRE_LOG`` shows the last of them. A failure in a way that is
retired, or whose retirement has formed but not yet landed, comes from a
lookup that was already in the pipeline when the retirement formed. It is
counted and logged but opens no place and retires nothing again, and
``WAYS_RETIRED`` counts each way once.

A retired way is never hit or chosen as a victim again until the next chip,
core or link reset or MBIST, which clear the tags. If all four ways of a set
are retired, every read of the set is a miss with no fill (reason 2).

Scrubber
~~~~~~~~

When ``SCRUB_ENABLE`` is set, the scrubber reads one data row and one way of
it (two ways with two scrub lanes) in idle core cycles, at most one lookup in
every ``SCRUB_GAP`` + 1 cycles, and walks rows 0 to 1023 and ways 0 to 3. A
pass of all 4,096 words takes 4,096/L idle cycles at ``SCRUB_GAP`` = 0,
where L is the number of scrub lanes (the ID register gives L). The
scrubber skips the rows of a set that has a pending entry when it reaches
them, as the collision table says, and still counts the pass in
``SCRUB_PASSES``. A set that keeps a pending entry through every pass is
therefore not scrubbed until its entries clear.

Each scrub lookup decodes the words of valid ways only. A corrected word is
written back, and an uncorrectable one invalidates its line. The lookup
also votes the whole tag row of its set, all four fields, valid or not. An
outvoted copy in any field is counted, logged and rewritten from the voted
row.

Error injection
~~~~~~~~~~~~~~~

Two kinds of error can be injected for test, each armed once by
``INJECT_CONTROL``:

* Data: the next codeword written by a host write or a fill (word 0 of the
  fill) is stored XORed with ``INJECT_DATA_HI``/``INJECT_DATA_LO`` (data bits
  63:0) and ``INJECT_CHECK`` (codeword bits 78:64). The weight of the pattern
  sets the number of bad bits.
* Tag: the next tag row written by a fill stores the filled way's 16-bit
  field XORed with ``INJECT_TAG`` in copy ``TAG_COPY`` only. ``TAG_COPY`` 3
  corrupts no copy but still uses up the arm.

The arm bit clears when the injection has been applied.

Registers
---------

SPI protocol
~~~~~~~~~~~~

The SPI port is a slave in mode 0. A transfer starts when ``spi_cs_n``
falls. The first bit is 1 for a read and 0 for a write, then come a 7-bit
register address and the data, most significant bit first.

* Write: 1 + 7 + 32 bits. The register is written only after all 40 bits
  have arrived. ``spi_cs_n`` must then stay low for at least 200 ns.
* Read: 1 + 7 bits, then 8 turnaround bits, then the chip shifts out 32 data
  bits on ``spi_miso``.

You change ``spi_mosi`` between 0 and 40 ns after a rising edge of
``spi_sclk`` (the first bit before the first rising edge), and the chip
samples it at the next rising edge. The chip changes ``spi_miso`` after a
rising edge of ``spi_sclk`` and you sample it at the next rising edge within
50 ns. Data bit 31 of a read is sampled at the 17th rising edge and bit 0 at
the 48th. ``spi_miso`` is low outside the data phase. ``spi_cs_n`` must fall
at least 100 ns before the first rising edge and stay high at least 100 ns
between transfers. A transfer cut short by ``spi_cs_n`` changes no register
and has no side effect, and the next transfer starts afresh. Extra bits after
a complete transfer are ignored.

A transfer hands its request to the core at bit 40 of a write and at bit 8
of a read. A request handed over before or during a chip reset is never
taken after it: the write is not applied, and the read returns zeros unless
its data had reached the SPI side before ``rst_n`` fell. A transfer that
hands over its request 100 ns or more after the release is taken normally,
even if it started before the reset. Raise ``spi_cs_n`` after a chip reset before you
start the next transfer.

Register map
~~~~~~~~~~~~

Registers are 32 bits. Bits not named read as zero and are ignored on
writes. Counters are 16 bits, saturate at 0xFFFF, and are cleared by writing
any value to them. Counters, logs and configuration are cleared only by a
chip reset.

======== ====================== ==== =========== ===============================================
Address  Name                   Dir  Reset       Bits
======== ====================== ==== =========== ===============================================
0x00     ``ID``                 R    --          ``[31:8]`` 0xC0FA00, ``[7:4]`` scrub lanes L,
                                                 ``[3:0]`` 1
0x01     ``CONTROL``            RW   0x0000_0018 ``[0]`` CORE_RESET, ``[1]`` LINK_RESET,
                                                 ``[2]`` MBIST_START, ``[3]`` SCRUB_ENABLE,
                                                 ``[4]`` RETIRE_ENABLE
0x02     ``STATUS``             R    --          ``[0]`` core in reset or clearing,
                                                 ``[1]`` link in reset, ``[2]`` MBIST busy,
                                                 ``[3]`` MBIST done, ``[4]`` MBIST failed,
                                                 ``[11:8]`` pending-miss entries in use
0x03     ``MBIST_RESULT``       R    0           ``[10:0]`` fail bit a macro: 3:0 data
                                                 columns A0 to A3, 7:4 B0 to B3, 10:8 tag
                                                 copies T0 to T2
0x04     ``SCRUB_GAP``          RW   0           ``[15:0]`` cycles after a scrub lookup before the next
0x05     ``RETIRE_THRESHOLD``   RW   4           ``[3:0]`` failures at one place that retire
                                                 its way (0 never retires)
0x06     ``INJECT_CONTROL``     RW   0           ``[0]`` DATA_ARM, ``[1]`` TAG_ARM,
                                                 ``[3:2]`` TAG_COPY
0x07     ``INJECT_DATA_LO``     RW   0           ``[31:0]`` XOR pattern for data bits 31:0
0x08     ``INJECT_DATA_HI``     RW   0           ``[31:0]`` XOR pattern for data bits 63:32
0x09     ``INJECT_CHECK``       RW   0           ``[14:0]`` XOR pattern for codeword bits
                                                 78:64
0x0A     ``INJECT_TAG``         RW   0           ``[15:0]`` XOR pattern for a way's tag field
0x10     ``READS``              R/C  0           reads received
0x11     ``READ_HITS``          R/C  0           reads answered with a hit
0x12     ``WRITES``             R/C  0           writes received
0x13     ``WRITE_HITS``         R/C  0           writes that hit, whatever the mask, except those that find their old word uncorrectable
0x14     ``FILLS``              R/C  0           fills installed
0x15     ``FILLS_DROPPED``      R/C  0           fills with no entry or a stale entry
0x16     ``INVALIDATES``        R/C  0           invalidates received
0x17     ``CORRECTED``          R/C  0           words corrected (host and scrub reads)
0x18     ``UNCORRECTABLE``      R/C  0           uncorrectable words found
0x19     ``TAG_REPAIRS``        R/C  0           lookups that found an outvoted tag copy
0x1A     ``SCRUB_PASSES``       R/C  0           completed scrub passes
0x1B     ``WAYS_RETIRED``       R/C  0           ways retired
0x1C     ``VOTER_UPSETS``       R/C  0           cycles in which a triplicated register's
                                                 copies disagreed
0x1D     ``PROTOCOL_ERRORS``    R/C  0           headers with an unknown opcode
0x1E     ``FLITS_DISCARDED``    R/C  0           flits discarded by a reset (see Resets),
                                                 and flits that arrive after the link leaves
                                                 reset until you can have seen ``rx_ready``
                                                 high, but not flits that arrive while the
                                                 link is in reset
0x20     ``ERROR_LOG0``         R    0           newest error: ``[31]`` valid, ``[30]`` found
                                                 by the scrubber, ``[29:28]`` kind (1
                                                 corrected, 2 uncorrectable, 3 tag copy),
                                                 ``[25:24]`` way, ``[9:0]`` data row (set
                                                 times 4 plus word; for a tag copy, set
                                                 times 4)
0x21     ``ERROR_LOG1``         R    0           the error before, same fields
0x22     ``ERROR_LOG2``         R    0           same fields
0x23     ``ERROR_LOG3``         R    0           oldest, same fields
0x24     ``RETIRE_LOG``         R    0           last retirement: ``[31]`` valid, ``[25:24]``
                                                 way, ``[7:0]`` set
======== ====================== ==== =========== ===============================================

Reading an address that the table does not name returns zero; writing it
has no effect.

Resets
------

Four events reset parts of the chip. The table gives what each does alone.

===================== ===================================================================
Event                 Effect
===================== ===================================================================
Chip reset            ``rst_n`` low resets every domain and every register to its reset
(``rst_n``)           value. On release the core clears the tags and check bits (1,024
                      cycles), then raises ``rx_ready``.
Core soft reset       While ``CORE_RESET`` is 1, the core pipeline, request queue, write
(``CORE_RESET``)      slots, scoreboard, pending-miss table, scrubber, error manager and
                      MBIST controller are held in reset and ``rx_ready`` is low. A
                      response that has started to leave is completed, and every other
                      response not yet sent is discarded. A request already in the
                      pipeline has been counted in ``READS``, ``WRITES`` or
                      ``INVALIDATES``, but its outcome, outcome counters included, may be
                      lost. The message that the core holds or is assembling is
                      discarded, and so are the flits that arrive, by whole messages,
                      and all their flits are counted in ``FLITS_DISCARDED``. When
                      ``CORE_RESET`` returns to 0 the core clears the cache (1,024
                      cycles), then raises ``rx_ready``. Registers, counters and logs are
                      kept, except that MBIST done and failed in ``STATUS`` and
                      ``MBIST_RESULT`` are cleared. The link keeps its framing.
Link soft reset       While ``LINK_RESET`` is 1, the link domain is held in reset, and the
(``LINK_RESET``)      core is reset as by ``CORE_RESET``, so no response from before the
                      reset leaves after it and the cache is cleared. ``rx_ready`` and
                      ``tx_valid`` are low. Flits in the receive FIFO and flits that
                      arrive while the link is in reset are lost uncounted. After
                      release, once ``rx_ready`` rises, the first flit with ``rx_valid``
                      high is taken as a header, so you must restart at a message
                      boundary.
SPI transfer cut by   The SPI slave is held in reset while ``spi_cs_n`` is high, so a cut
``spi_cs_n``          transfer changes nothing and the next one starts afresh.
===================== ===================================================================

The cache is cleared after every reset of the core, so a line present before
a reset is never hit after it. A request sent in the first link cycle after
``rx_ready`` rises is handled normally. Across a core reset every message
that you send is counted either as received (``READS``, ``WRITES``,
``FILLS``, ``FILLS_DROPPED``, ``INVALIDATES`` or ``PROTOCOL_ERRORS``) or
flit by flit in ``FLITS_DISCARDED``.

MBIST
-----

MBIST tests all eleven macros in parallel with a March test on their BIST
ports. It starts when ``MBIST_START`` is written 1, or when ``mbist_en`` is
high as the core leaves reset or rises later. First ``rx_ready`` is lowered.
Messages that you have started, and any that you start within the 8 allowed
cycles, are still taken and handled, every accepted request, fill and
write-back completes and its responses are sent, and the pending-miss table
is then cleared, so later fills for its entries are dropped. Then the March
test runs, the cache is cleared, and ``rx_ready`` rises again.
When ``mbist_en`` is high as the core leaves reset, the test follows the
clear after reset at once, and ``rx_ready`` stays low from the reset to the
end of the clear after the test. ``MBIST_START`` reads 1 until the test has
started. ``STATUS`` shows busy,
done and failed, and ``MBIST_RESULT`` has a sticky fail bit for each macro,
cleared when the next test starts.

Test modes
----------

In ``test_mode`` the reset synchronizers are bypassed, so ``rst_n`` controls
every reset directly, and the clock gates follow ``scan_en``. With
``scan_en`` high the eight scan chains shift at up to 20 MHz, each on its own
domain's clock pin (six chains on ``clk``, one on ``rx_clk``, one on
``spi_sclk``), from ``rx_data[7:0]`` to ``tx_data[7:0]``, which then bypass
the DDR logic.
