##########################
Boarfish-MRE specification
##########################

Design
======

The multicast retry engine (MRE) tracks block acks for the 256 stations associated with one radio of a
Wi-Fi 7 access point. It turns the group-frame copies that a station missed into retries and packs
retries and fresh copies into A-MPDU descriptors for the transmit scheduler. The SoC carries three
engines, one per radio. The engine is built in ASAP7 and runs at 960 MHz.

It is one top level with two hardened partitions. The station bank is a single hardened block placed
four times with no parameter override, and the repacker is placed once.

.. table:: Levels

   ========  ================  ======================  =============  =========================================
   level     module            instances               planned cells  memories (wrapper instance, macro)
   ========  ================  ======================  =============  =========================================
   top       ``mre_top``       1                       12,000         ``u_gft``, fakeram7_2048x39
   bank      ``mre_bank``      ``u_bank0`` to          20,000 each    ``u_sent`` and ``u_acked``,
                               ``u_bank3``                            fakeram7_64x256, and ``u_wstate``,
                                                                      fakeregfile_64x64
   repacker  ``mre_repacker``  ``u_repacker``          20,000         ``u_queue0`` to ``u_queue3``,
                                                                      fakeram7_256x34
   ========  ================  ======================  =============  =========================================

Every macro sits inside a wrapper that carries the instance name above, and the macro inside it is
``u_macro`` (for example ``u_bank0/u_sent/u_macro``).

Data flow
---------

Data moves from west to east.

* A block ack enters at the west edge, is checked, and is broadcast along the spine to the bank that
  owns its station (station bits [1:0]).
* The bank aligns the bitmap to the station's window, merges it, retires the acked prefix and extracts
  the failed copies as runs of consecutive sequence numbers.
* The runs travel east on four 140-bit buses to the repacker, which writes them into per-user retry
  queues.
* A scheduler request names one user. The repacker queries the station's window and offers candidates,
  retries first and then fresh copies, to the descriptor stage in the top.
* The descriptor stage reads each frame's buffer address and length from the group-frame table,
  charges the length against the user's byte budget and emits a 96-bit descriptor.
* Every copy sent is reported back to the repacker, which sends transmit reports to the bank so that
  the sent bitmap follows what was handed to the scheduler.

Sequence numbers (SN) are 12 bits and all SN arithmetic is modulo 4096. Frame indices are 11 bits and
modulo 2048. Within a bank a station is addressed by its local index, station bits [7:2]. Every word
between levels is defined in the package ``mre_pkg``, and the port words are given field by field in
the interface specification.

Links between levels
--------------------

Every link between the top and a partition is registered at both ends. Its output is a register (valid
and data), and its input is captured in a register or buffer at the receiver. Links that can be
back-pressured use credits.

* The sender keeps a credit counter, which its reset clears.
* The receiver, once out of reset and done with any reset sweep, returns its buffer depth as credit
  pulses, one per cycle, and then one pulse for every entry it removes. On the bank's block-ack and
  report links the pulse comes in the cycle after the word's operation starts in A0.
* The sender sends only while it holds a credit and spends one per word.

.. table:: Links between levels

   =================  ============================  ==================================  ==============================
   link               from, to                      word                                flow control
   =================  ============================  ==================================  ==============================
   block ack          top to each bank              ``bank_ba_t`` (279 bits)            credit, bank buffer of 2
   set-up             top to each bank              ``bank_setup_t`` (34 bits)          one outstanding, ended by the
                                                                                        ``su_ack`` pulse
   report and query   repacker to each bank,        ``bank_rq_t`` (33 bits)             credit, bank buffer of 2
                      through the top
   window reply       each bank to the repacker     ``bank_reply_t`` (44 bits)          none, the repacker has room
                                                                                        for every query it sent
   failed copies      each bank to the repacker     station and ``FAIL_LANES`` lanes    credit, repacker intake buffer
                                                    of ``fail_run_t`` (140 bits at 4    of 3 per bank, a run beat
                                                    lanes)                              needs 2 credits held
   scheduler request  top to the repacker           ``sr_word_t`` (48 bits)             credit, request table of 16
   candidate          repacker to the top           ``candidate_t`` (82 bits)           credit per slot, two top FIFOs
                                                                                        of 8
   sent notification  top to the repacker           ``sent_t`` (16 bits)                none
   =================  ============================  ==================================  ==============================

Clocks, modes and resets
========================

.. table:: Clocks

   ============  ==============================  ===================  =========================================
   clock         period in ``func``              period in ``shift``  where
   ============  ==============================  ===================  =========================================
   ``clk``       1041.6 ps (960 MHz)             10 ns                every flop and SRAM of every level,
                                                                      except the ring node
   ``ring_clk``  10 ns, asynchronous to ``clk``  10 ns                the top's ring node and its side of the
                                                                      crossing
   ============  ==============================  ===================  =========================================

The modes are ``func`` and ``shift``. In ``shift``, the SE pins of the scan flops are held at 1 by case
analysis, and ``scan_en`` keeps its port budget, so the clock gates pass the clock to every register. Setup
uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Timing is signed off at SS (0.63 V,
100 C) with maximum RC and at FF with minimum RC, with 5% OCV on cells and 10% on the SRAM macros,
whose Liberty is typical only.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs of the top. Each is synchronized in its
own domain by two plain flops (``mre_reset_sync`` around ``mre_sync``), and both of its edges take effect
synchronously. Every other flop that needs a reset has a synchronous one, because the ASAP7 scan flops
have no reset pin. Datapath registers are not reset. The partitions get the synchronized core reset on
their ``rst_n`` port and register it at the pin like every other input. Inside a partition the reset
passes through at most one more register stage on its way to the logic.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - its own domain
     - the other domain
   * - ``rst_n``
     - Clears the core. Every bank then sweeps its 64 stations, the retry queues and the request table
       are empty, the candidate FIFOs are empty, every counter and ``CONFIG`` read 0 and ``GFT_HEAD``
       reads 0. ``ba_ready``, ``gq_ready`` and ``sr_ready`` stay low until every bank has finished its
       sweep and returned its first credits. ``ds_valid`` is low.
     - The ring node keeps forwarding words. A word that it is serving waits until the core is back and
       is then served. An access whose acknowledge the core reset cleared before the ring side saw it is
       performed again after the sweep.
   * - ``ring_rst_n``
     - Returns the ring node to idle. A word being served is lost and no response leaves.
       ``ring_out_valid`` is low.
     - The core side completes an access that it has started but does not acknowledge it, so that no
       later request is answered with its response. A set-up already sent to a bank is applied.

After a core reset every station is inactive and ``CONFIG`` is 0, so the host writes ``CONFIG`` and sets
up its stations again. Because the reset synchronizer delays the reset by two or three cycles, a ready
output can still be high for up to three ``clk`` cycles after ``rst_n`` falls. A transfer taken in those
cycles is discarded by the reset.

Minimum reset lengths
---------------------

* ``rst_n`` must be low for at least 8 ``clk`` cycles. The synchronizer can lose one cycle to
  sampling, which leaves 7 cycles of synchronized reset. A partition sees the reset up to two cycles
  after the top (its pin register and one fan-out stage), so every level is in reset together for at
  least 5 cycles. That is more than the 2 cycles that a valid or credit pulse needs to cross between
  levels (output register, input register) plus the cycle in which the reset clears a register. No
  word or credit sent before the reset survives it, so the credit counters start from a true zero.
* A partition's own ``rst_n`` port must be low for at least 5 ``clk`` cycles, the time that the top
  gives every level together.
* ``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles. One cycle can be lost to sampling, and
  one clears the node and the ring side of the crossing, whose pipeline is no deeper than its pin and
  output registers. In the two cycles after that the core side drops any acknowledge and the ring side's
  two-flop synchronizer shows it low, so the first word after the reset finds the crossing idle.

The bank sweep after the reset
------------------------------

When its reset ends, each bank writes all 64 rows of its three memories, one row a cycle (the whole window
word 0, so active 0 and TID 0, and both bitmaps 0), and only then returns its credits. The top keeps every core port not ready until all
four banks have returned their first credits, which takes about 70 cycles from the rise of ``rst_n``.
The ports must be ready within 80 cycles of that rise.

This departs from the architecture plan, which had the sweep run inside a reset long enough to cover it.
ASAP7 scan flops have no reset pin, so the sweep counter is cleared by the synchronous reset and can
only count once the reset has ended. A sweep inside the reset would need a counter that runs while reset
is held, with no defined start, and would put a minimum reset length of over 64 cycles on the SoC. The
rule that no port accepts a transfer while the logic behind it is being cleared still holds, because the
ports stay not ready through the sweep.

The sweep is needed because a core reset empties the retry queues while the bitmaps in SRAM would
otherwise keep copies that are neither sent nor acked, and the window would never move past them.

Bank
====

Bank b owns the 64 stations whose bits [1:0] equal b (stations 4k + b), so stations numbered from 1
upward spread evenly over the banks. It keeps three memories, each addressed by the local station
index, station bits [7:2].

.. table:: Bank memories

   ============  ==============================  ==============================================================
   instance      macro                           word
   ============  ==============================  ==============================================================
   ``u_sent``    fakeram7_64x256, single port    sent bitmap, bit i for the SN whose low 8 bits are i
   ``u_acked``   fakeram7_64x256, single port    acked bitmap, indexed like ``u_sent``
   ``u_wstate``  fakeregfile_64x64, one read     window word: window start ``ws`` (12), next SN ``next`` (12),
                 and one write port, write mask  group-frame offset (11), TID (4), active (1)
   ============  ==============================  ==============================================================

The bitmaps are circular. SN n lives at bit n mod 256 while n lies in the window [ws, ws+256). The
window word takes 40 of the 64 bits, and the unused bits are written as zeros. A write changes only
the fields that the operation modified, through the write mask.

Operations
----------

A bank runs five kinds of operation through one pipeline: block acks, transmit reports and window
queries, set-ups, and the reset sweep. Block acks come from the top's router, set-ups from the ring
through the top, and reports and queries from the repacker through the top, on one ordered stream per
bank. Block acks wait in a buffer of 2, reports and queries in a buffer of 2, and a set-up in its own
input register.

Pipeline
--------

The bank registers every input at its pins, and an operation starts in A0 from that register.

.. list-table:: Bank pipeline
   :header-rows: 1

   * - stage
     - work
   * - A0
     - Rotate the bitmap left by SSN mod 256, which depends only on the block ack. Read ``u_wstate``.
   * - A1
     - Read ``u_sent`` and ``u_acked``. Lay the fields written by the operation four cycles earlier over
       the window word. Decode the block ack's own coverage.
   * - A2
     - Bitmaps and window word out of the macros, or the previous operation's A3 registers when it was
       for the same station. Form d = (SSN - ws) mod 4096 and the window masks from that window word in
       ``mre_bank_align``. Merge and find the failed copies.
   * - A3
     - Count the acked prefix from ``ws``. Clear retired positions and the sent bits of the failed
       copies. Register the new bitmaps and window word.
   * - A4
     - Write both bitmaps and the changed fields of the window word.

The window word is read one stage early, in A0, so that A2 takes it from a register and the masks fit
the clock. The register file has separate read and write ports, and the write of the operation that
started four cycles earlier lands on the same edge as this read, so its written fields are laid over the
row in A1.

Each operation reads the single-port macros in A1 and writes them in A4, three cycles later. An
operation therefore starts two cycles after the previous one, or four or more cycles after it, and never
one or three cycles after it. Starting three cycles after would put its read on the earlier write, and
one cycle after would need a bypass from A2. Reads then fall on one parity of cycles and writes on the
other, and the bank can start one operation every two cycles. An idle bank starts an operation in the
cycle after it reaches the input register, so the latency table holds without a wait.

An operation that starts two cycles after one for the same station reads its words one cycle before the
earlier write. Its A2 therefore takes the earlier operation's A3 registers. This bypass is the station
compare (registered in A1), a 256-bit select and the merge, in one cycle. An operation four cycles
later reads after the write, so no deeper bypass is needed.

Choosing the next operation
---------------------------

* A waiting set-up starts first.
* Otherwise the head of the block-ack buffer and the head of the report and query buffer take turns
  when both wait, so neither waits more than one operation for the other. Where a block ack and a
  report for one station wait together, their order is therefore free.
* A block ack starts only while fewer than two block acks hold a place for their runs, counting those
  in A1 to A3 and those in the extractor's job queue, but not the one in selection. It can start while
  the extractor is held for want of a repacker credit. Otherwise it waits, and reports, queries and
  set-ups start in its place. A held extractor therefore never blocks a window query.
* The sweep runs alone after reset.

Block acks
----------

A block ack carries its SSN ``s``, its TID and a bitmap whose coverage C is 64 or 256 SNs starting at
``s``. Let d = (s - ws) mod 4096.

.. list-table:: Block-ack cases
   :header-rows: 1

   * - case
     - action
   * - station inactive, or TID differs from the window word
     - dropped, ``drop`` pulse
   * - d = 0 (at the window start)
     - merged, acked prefix retired
   * - 0 < d < 2048 and d <= (next - ws) mod 4096 (ahead)
     - ``ws`` set to ``s``, sent and acked cleared at every passed position [old ws, s), then merged and
       retired
   * - 0 < d < 2048 and d > (next - ws) mod 4096 (ahead beyond the next SN)
     - dropped, ``drop`` pulse
   * - d >= 2048 (behind)
     - version 1: merged over the block ack's whole coverage. After the ECO: only the SNs from ``ws`` to
       s + L - 1 merge, with L the coverage, then the prefix is retired and ``ws`` is never set to ``s``

The merge sets ``acked |= rotated bitmap & coverage``. The failed copies are ``sent & coverage &
~acked`` after the merge. The acked prefix is the number of consecutive acked positions from ``ws``,
capped at (next - ws) mod 4096, and ``ws`` moves forward by it. Retired positions are cleared in both
bitmaps, and the sent bits of the failed copies are cleared, since the report of their retry sets them
again.

The coverage mask and the window masks are generated in their own small module, ``mre_bank_align``,
placed between the two bitmap macros. Version 1 merges a behind block ack over its whole coverage, and
its rotation carries the bits behind ``ws`` round to the far end of the window, where they ack or fail
copies that the block ack does not cover. The ECO for this erratum clips a behind block ack's merge and
failed-copy masks to its overlap with the window, which ``mre_bank_align`` already forms for reports. The
change is made in that module, within 3% of the bank's instances. The outcome for every distance behind the
window start, the order against the next operation and the reference model's rule are given in the
interface specification, section Block acks behind the window start.

Extraction
----------

The failed copies are taken in SN order from ``ws`` as maximal runs of consecutive SNs, also across
the end of the circular bitmap. Each run is one lane of
the bank's output word.

.. table:: Failed-copy lane (``fail_run_t``, 33 bits)

   ==========  ====  ======================
   field       bits  value
   ==========  ====  ======================
   ``sn``      12    first SN of the run
   ``frame``   11    (sn + offset) mod 2048
   ``length``  9     1 to 256
   ``valid``   1     lane carries a run
   ==========  ====  ======================

The extractor works in two stages. The first selects the next ``FAIL_LANES`` run starts after the window
start. The second encodes each start and its length, adds ``ws`` and registers the beat. ``FAIL_LANES``
is a parameter of ``mre_bank`` (planned 4, allowed 2 to 8), set after the first synthesis to come
nearest 20,000 cells. One beat carries the local station and up to ``FAIL_LANES`` runs of one block ack,
packed from lane 0, and every beat of a block ack but its last is full. A block ack with up to 2 x
``FAIL_LANES`` runs leaves in two beats, and costs nothing only when the intake has returned its
credits. A run beat needs two of the intake buffer's three credits, so one bank alone sends two beats
per credit round trip, a pair every 6 cycles. Measured at the ports with ``FAIL_LANES`` 4, one bank
alone takes block acks that fail one to four isolated copies (one beat) at 331 per 1000 cycles, and
block acks that fail eight (two beats) at 167, 1,333 runs per 1000 cycles. The block acks behind a
long one still start while fewer than two hold job places, and their runs wait in the job queue. A
repacker without credit stalls the extractor.

The bank sends a run beat only while it holds at least two intake credits, and a RELEASE beat while it
holds one. The last free entry of the repacker's intake buffer is therefore always open to a RELEASE,
even when the two entries before it hold runs that wait for a queue.

Transmit reports
----------------

A report carries a full 12-bit ``first_sn``, a ``count`` of 1 to 256 and the ``fresh`` flag. It sets the
sent bits of the SNs in [first_sn, first_sn+count) that lie inside [ws, ws+256) of the current window
word, taken through the bypass like any other operation, and leaves every other bit alone. If ``fresh``
is set and ``first_sn`` equals ``next``, ``next`` becomes first_sn + count. A fresh report with another
``first_sn`` still sets its bits but leaves ``next`` unchanged. A report for an inactive station changes
nothing.

Window queries
--------------

A query carries a 4-bit tag (the repacker's request-table entry). Its reply returns the tag, ``ws``,
``next``, the offset, the TID and the active bit, as left by every operation that started before it.
Queries travel behind reports on one stream, so a reply reflects every report that the repacker queued
to that bank before the query. Replies have no back-pressure.

Set-ups
-------

A set-up writes ``ws = next = start_sn``, the offset, the TID and the active bit, and clears both
bitmaps of the station. The bank pulses ``su_ack`` once the set-up's write is done, and for a
deactivation only when its RELEASE beat leaves on ``fc``. At most one set-up
is outstanding, so the top sends the next only after ``su_ack``.

A block ack for the station that is still waiting in the bank's buffer when the set-up is applied
belongs to the old window. It is marked stale and dropped with a ``drop`` pulse.

A set-up with active 0 also queues a RELEASE beat for the station, a beat with no valid lane. It leaves
after every run of the station that the bank has already sent and before any run extracted after it. The
bank keeps a pending bit per station for this and emits pending RELEASE beats ahead of the next block
ack's runs. A deactivation is acknowledged in the cycle its RELEASE leaves, so the ring's ``SETUP_GO``
response means that the repacker has the release. A RELEASE needs only the intake entry that run beats
leave free, so it never waits for the repacker to take a run. It can wait only for an earlier RELEASE
of the same bank to leave the intake buffer, which needs no run to move.

When the deactivation is written in A3, every run of the station still in the extractor is dropped:
the block acks in its job queue, the one in selection and a beat that waits for credit, also behind
another station's held beat. The RELEASE then leaves with the one credit that run beats leave free,
within 8 cycles of the set-up's arrival. The repacker would discard those runs with the queue, so the
outcome at the ports is the same as if they had been sent.

Repacker
========

Queues and binding
------------------

The retry queues are 16 user queues, one for each user of a multi-user PPDU. Each queue has 64 entries,
striped across the four queue memories.

* Entry k of queue q is row 16q + (k/4) mod 16 of memory k mod 4.
* An entry holds the first SN (12 bits), the first frame index (11) and the run length (11, of which 9
  are used), 34 bits in all.
* A queue is bound to a station from its first queued run until it is empty or released. The station of
  every bound queue is held in flops.

Intake
------

The repacker takes one beat from one bank each cycle, round robin over the banks whose head beat can
be taken. The runs of a beat go to consecutive entries of the station's queue, so up to four runs land
in four different memories, one in each.

* A beat for an unbound station takes a free queue.
* With no free queue, or with less room in the station's queue than the beat has runs, the beat waits
  in its bank's intake buffer. The other banks continue.
* A RELEASE beat frees its station's queue and discards its entries. It waits while that station is
  being served.
* A RELEASE beat may pass a waiting beat of another station in the same intake buffer. Without this the
  waiting beat could wait for the very queue that the RELEASE would free.

Each intake buffer has three entries, the head, the spare entry and the back entry, and returns three
credits after reset. Because the bank sends a run beat only while two entries are free, at most two
entries hold runs and a beat that lands in the back entry is always a RELEASE.

* The head beat is written to its queue, or applied if it is a RELEASE.
* A RELEASE in the spare entry behind a head run that waits is applied from there, and the head leaves
  with it if it is a run of the same station.
* While the spare entry holds a run, a RELEASE in the back entry takes the spare entry's place in the
  rule above. It is applied ahead of both runs, each of them that belongs to its own station leaves
  with it, and a run of another station keeps its place.
* A request for a station is not examined while a RELEASE of that station is in any of the three
  entries.

A run that leaves with a RELEASE of its own station is never written to a queue. The outcome is the same
as writing it and freeing the queue right after, because the user being served reads only up to the
tail that it saw when it was prepared.

The user being served reads a whole stripe, one entry from each memory, in one cycle into a head
buffer. Reads therefore take at most one cycle in four, and intake keeps the others.

Requests
--------

A scheduler request names one user: station (8 bits), user index (4), byte budget (22), PPDU tag (13)
and a last-user flag. The repacker keeps a request table of 16 entries, and the entry index is the tag
of the request's window query.

* Every request's query is sent to the owning bank when the request arrives. Up to 16 replies are held.
* Requests are served in arrival order. Request k uses candidate slot k mod 2 and sequence number
  k mod 16.
* The next user's candidates are filled while the current user is served, so the descriptor stage can go
  on without a gap.
* A request that names the same station as the request before it is filled only after the earlier user's
  end and rewind have reached the repacker. That user's queue position and next SN are only known then.

A reply can be older than the station's latest reports, because its query left on arrival. A request
is open from its arrival until its user's end has reached the repacker and the user's reports have been
queued toward the bank.

* The reply's ``ws`` is always used. It can only be too small, which makes the repacker offer a retry
  that the bank has already retired or stop fresh copies early, and both are safe.
* The reply's ``next`` is used only if no earlier request for the same station was open when this one
  arrived. Otherwise the repacker uses the next SN left by that earlier request's user, which it keeps
  as its own count.

A fresh SN is therefore never offered twice, however requests for one station interleave.

Candidates
----------

Candidates for a user are produced in this order.

#. Retries, from the runs that are in the station's queue when it is first examined for this user, in
   queue order. Every SN of a run is one candidate with frame = first frame + its place in the run. SNs
   behind the reply's window start, with (sn - ws) mod 4096 >= 2048, are discarded from the queue when
   the user starts to fill. Runs written later wait for the station's next request, which keeps retries
   ahead of fresh copies within one user.
#. Fresh copies, from ``next`` upward, while (next - ws) mod 4096 < 256 and the frame
   f = (next + offset) mod 2048 has been enqueued and is among the newest 1024, that is
   (gft_head - f) mod 2048 lies in 1 to 1024.
#. An end entry (copy 0) after the last candidate.

A user of an inactive station, or one with nothing to send, gets only the end entry. Each candidate
carries the request's station, user, budget, tag and last-user flag, so the descriptor stage keeps no
request table. The repacker sends candidates of a slot only while it holds that slot's credit.

Sent notifications, rewind and reports
--------------------------------------

The descriptor stage returns one notification for every copy emitted, in order, and then one end
notification for the user, which also says whether the budget ended it.

* A sent retry retires its SN from the queue.
* A sent fresh copy advances the repacker's own next SN for the station.
* At the end, candidates that were offered but not sent are rewound. The queue head returns to the
  first retry not sent, and the own next SN stays at the last fresh copy sent plus one.
* A queue that is empty after the end is unbound.

The sent copies are gathered into reports per bank, one report for each run of consecutive SNs of one
kind (retry or fresh), at most 256 SNs long. A query for a bank always follows the reports already
queued for that bank.

Top
===

Ingest and routing
------------------

The block-ack pins feed a two-entry skid buffer. From its head the ingest drops and counts two kinds of
word before routing.

* A word whose ``link_id`` differs from ``CONFIG`` [5:0] is foreign (``BA_FOREIGN``).
* Otherwise a word with fragment bit 0 or 3 set, or a bitmap-length code (fragment bits 2:1) other than
  0 or 2, is malformed (``BA_MALFORMED``).

Every other word is converted to ``bank_ba_t`` and loaded into the route register, whose data is
broadcast along the spine with a valid for each bank. A word moves only while its bank holds a credit,
and waits in the route register otherwise. The ingest is one link, so a word that waits for its bank
holds the words behind it for every bank.

Group-frame enqueue and table
-----------------------------

The group-frame table ``u_gft`` (fakeram7_2048x39) holds the newest 2048 group frames, one row for each
frame index, with the buffer address (28 bits) and the length in bytes (11). ``gft_head`` is the row
that the next enqueued frame will take.

The enqueue word is registered at the west pins and checked there. It is written to row ``frame`` only
if its frame equals ``gft_head`` and its reserved bits are zero, and ``gft_head`` then advances by one.
Any other word is dropped and counted (``GQ_DROPPED``). Table reads only delay writes, so the check is
made at the pins against a count of the words passed, which equals ``gft_head`` by the time the word is
written. A word in order crosses the die in the next cycle into a second two-entry buffer beside the
table. Without contention it is written, and ``gft_head`` advances, at the second rising edge after its
acceptance.

Descriptor reads have priority over enqueue writes, so a word waits in the table-side buffer while the
descriptor stage uses the table. The pin buffer passes words east only while the table-side buffer has
room, and ``gq_ready`` falls once both buffers are full.

Fresh copies are offered only for the newest 1024 frames, which settles the wrap of the table (see
Hazards).

Descriptor stage
----------------

The descriptor stage holds two candidate FIFOs of 8, one for each slot, and returns a credit for every
entry it removes. It serves users in request order (sequence 0, 1, 2 and so on, slot = sequence mod 2),
and discards a head candidate whose sequence number is not the one expected for its slot.

* For a copy candidate it reads ``u_gft`` at the frame index and compares the length with the user's
  remaining budget. If the length does not exceed it, the length is charged and a copy descriptor and a
  sent notification are emitted.
* At the first copy that does not fit, it emits an end descriptor with ``budget_stop`` set, sends an end
  notification with the budget flag, discards that user's remaining candidates and goes straight on with
  the next user's slot.
* For an end candidate it emits an end descriptor with ``budget_stop`` clear and an end notification.

An end descriptor carries the station, user, tag and TID, ``end_user`` 1 and ``end_ppdu`` equal to the
request's last-user flag. Its SN, frame, address, length and retry fields are zero. A budget stop costs
one table read and no round trip to the repacker. The pipeline has already read the next candidate of
the stopped user by then, so a budget stop costs one cycle.

Register ring and crossing
--------------------------

The ring node runs on ``ring_clk`` and handles 48-bit ring words.

* A word with done 0 and hop 0 is for this node and is served.
* A word with done 0 and another hop is forwarded with hop - 1.
* A word with done 1 is forwarded unchanged.
* A word for this node that arrives while the node is serving one is forwarded with done 1 and error 1
  (busy).

Forwarding takes one ``ring_clk`` cycle. A served word crosses to ``clk`` through a four-phase request
and acknowledge handshake with a two-flop synchronizer each way, and the registers sit on the core side.
The ring side holds the request word stable while its request is high, and the core side holds the
response stable while its acknowledge is high. The response (done 1) leaves in the first cycle in which
no word is forwarded. A ``SETUP_GO`` write is answered only after the bank's ``su_ack``.

Hazards
=======

Block ack after a newer burst's report
--------------------------------------

A block ack that the bank applies after the transmit report of a newer burst for the same station sees
that burst's copies as sent and not acked, and extracts them as failed.

* A report needs at least three cycles from its descriptor to the bank, and a block ack reaches the bank
  two cycles after its acceptance. Without contention, a block ack is therefore applied before the
  report of every descriptor emitted in or after the cycle of its acceptance. When both wait in the
  bank, they take turns and their order is free.
* With contention the block ack can wait for the extractor while reports pass, because a query must
  never wait behind it. The newer copies are then extracted, their sent bits cleared, and they are
  retried once more. The outcome is a duplicate transmission, which the receiver discards. No copy is
  lost, because a later block ack that shows such a copy missing finds its run already queued, and the
  window still moves, because the acked bits are only ever set.

We accept the duplicates rather than order reports behind a held block ack, which would bring back the
deadlock of a query waiting behind a full repacker.

A station waiting for a queue
-----------------------------

A beat for an unbound station waits while all 16 queues are bound. It holds its bank's extractor, then
that bank's block acks, and through the route register the ingest for every bank.

* The engine itself does not deadlock. Reports, queries and set-ups pass a held extractor, so every
  request is answered, served and ended.
* A bound queue is freed when a request for its station empties it, or when the station is deactivated
  and its RELEASE beat arrives.
* Block acks are never dropped for want of queue room, and the ingest back-pressures the MAC with
  ``ba_ready`` low.

The scheduler must therefore serve every station that it has sent copies to within its normal service
interval, and the host must deactivate a station that it stops serving.

Wrap of the group-frame table
-----------------------------

The table is a ring of 2048 frames, and frame indices are kept modulo 2048, so a station that falls
more than 2048 frames behind the head would read rows that newer frames have overwritten.

* Fresh copies are offered only while the frame is among the newest 1024. Every SN that a station can
  retry lies in [ws, next), and next - ws is at most 256, so its frame is at most 256 frames older than
  the station's next frame.
* A station whose next frame lags the head by more than 1024 gets no fresh copies. Its retries stay
  correct while that lag is at most 2048 - 256 = 1792 frames.
* The host must deactivate or set up anew any station whose next frame falls 1792 frames behind the head.
  The engine cannot see a lag beyond 2048 because of the modulo.

The other half of the ring, where (gft_head - f) mod 2048 is 0 or above 1024, also covers a station set
up ahead of the stream, which then waits until its first frame is enqueued.

Reset of one domain alone
-------------------------

The outcome of each reset alone is given under Resets. A core reset sweeps the banks, so no station
keeps sent or acked bits for copies whose queue entries the reset lost. A ring reset loses at most the
word being served, and the core side never answers a later request with an old response. Both resets
together reset both sides, in either order of release.

Set-up against traffic in flight
--------------------------------

A set-up comes from the ring, and the block acks for its station from the MAC, so their order at the
bank is free.

* A block ack applied before the set-up is cleared by it, and any runs it extracted leave before the
  set-up's RELEASE beat.
* A block ack still in the bank's buffer when the set-up is applied is dropped as stale, so no acked bit
  of the old window reaches the new one.
* A block ack that arrives later meets the new window word and its checks. After a deactivation it is
  dropped because the station is inactive.

Requests, candidates and reports for the station are under the host's and the scheduler's control, and
two rules keep them apart from a set-up.

* The host sets up a station only while no scheduler request for it is outstanding and its last user's
  descriptors have all been emitted. A deactivation that breaks this rule still frees the queue, after
  the user in service has ended.
* The host never sets up an active station with active 1. To restart a station it writes a set-up with
  active 0 and then one with active 1, so that the RELEASE discards the old runs.

Throughput and latency
======================

.. table:: Throughput

   ======================  ========================================  ==========================================
   path                    rate                                      derived from
   ======================  ========================================  ==========================================
   block acks in one bank  one every two cycles (500 per 1000        one read and one write cycle of the
                           cycles)                                   single-port bitmaps
   ingest                  one block ack a cycle over all banks      one link
   extraction              one bank alone: two run beats per credit  a run beat needs two of the intake
                           round trip of 6 cycles (1,333 runs per    buffer's three credits
                           1000 cycles at ``FAIL_LANES`` 4); several
                           banks: ``FAIL_LANES`` runs a cycle each
                           up to the queue intake
   queue intake            four runs a cycle (4000 per 1000 cycles)  one beat a cycle, one run in each of four
                                                                     memories
   descriptors             one a cycle                               two candidate slots, end handled in the
                                                                     top
   budget stop             one lost cycle per user                   table read of the stopped user's next
                                                                     candidate
   ======================  ========================================  ==========================================

Intake is measured in bursts because the queues hold 16 x 64 = 1024 entries, which four runs a cycle
fill in 256 cycles. Each burst is shorter than 256 cycles, and the queues are drained between bursts.
Two requests in a row for one station lose the round trip of the first user's end to the repacker.

First failed copy
-----------------

A block ack's first failed copy must reach a repacker queue within 13 cycles of acceptance without
contention. Each row below is one register, counted in cycles after the acceptance at ``ba_valid`` and
``ba_ready``.

.. table:: First-copy latency

   ======  ==========================================================
   cycle   register
   ======  ==========================================================
   0       skid buffer at the west pins (loads at the accepting edge)
   1       route register (station decode, credit check)
   2       bank block-ack buffer, spine wire on the way
   3 to 6  A0 to A3
   7       extractor select
   8       encode, bank output register
   9       repacker intake register, spine wire on the way
   10      queue memory write
   ======  ==========================================================

The path uses 10 of the 13 cycles. The remaining three are margin for a register that timing closure
may need on a spine hop. How the testbench measures this figure at the ports is given in the interface
specification.

Floorplan
=========

The figures below the outline table are the estimates that sized the first builds. The outlines were
frozen at RTL freeze as built, and the floorplan scripts now give them as fixed figures, so a new
synthesis cannot move them. A change of a partition's outline stops the top's floorplan.

.. table:: Frozen outlines

   ==========  ===================  ===================  =====================  ============
   level       die (um)             core (um)            area (um\ :sup:`2`)    run
   ==========  ===================  ===================  =====================  ============
   bank        132.624 x 98.280     130.464 x 96.120     13,034                 bank-13
   repacker    63.504 x 164.160     61.344 x 162.000     10,425                 repacker-9
   top         392.256 x 241.380    387.936 x 237.060    94,683                 top-6
   ==========  ===================  ===================  =====================  ============

In the top of run top-6 the bank rows stand from y = 2.16 to 100.44 um and from 140.94 to 239.22 um,
so the spine is 40.5 um, as derived below. Outlines are snapped to 0.54 um in y, an even number of
0.27 um rows so that an MX copy keeps VSS at both edges, and to 0.432 um in x, a common multiple of the
site and the M5 track pitch, so that pins stay on track in every copy.

Macros
------

.. table:: Macros

   =================  ==============  ===================  ==================
   macro              size (um)       area (um\ :sup:`2`)  signal pins
   =================  ==============  ===================  ==================
   fakeram7_64x256    33.25 x 46.80   1,556.1              521, west edge, M4
   fakeregfile_64x64  8.36 x 28.00    234.1                208, west edge, M4
   fakeram7_256x34    8.93 x 42.00    375.1                79, west edge, M4
   fakeram7_2048x39   20.33 x 166.60  3,387.0              92, west edge, M4
   =================  ==============  ===================  ==================

Every macro obstructs M1 to M4 only, so M5 and above can cross it.

Utilization is standard-cell area over the core area left after the macro footprints. We estimate
0.175 um\ :sup:`2` a cell, for about 3,000 scan flops of 0.365 um\ :sup:`2` and 17,000 logic cells of
about 0.14 um\ :sup:`2` in each partition, measured after the scan flop swap.

Bank
----

* Cells 20,000 x 0.175 = 3,500 um\ :sup:`2`. At 54% this needs 6,481 um\ :sup:`2` of free area, and the
  macros take 2 x 1,556.1 + 234.1 = 3,346 um\ :sup:`2`, for a core of 9,828 um\ :sup:`2`.
* An aspect of 1.36 brings the top to 1.6:1. The core is 115.34 x 85.32 um (316 rows), which gives
  53.9%. With a 1.08 um margin the outline is 117.50 x 87.48 um.
* ``u_sent`` (MY) and ``u_acked`` (R0) sit in the two corners on the die-edge side with their pin edges
  facing each other across a channel of 48.8 um. The channel holds ``mre_bank_align``, the merge, the
  bypass, the failed-copy logic and the spare cells, and gives about 1,000 M3 and M5 tracks for the
  1,042 macro pin wires. ``u_wstate`` is centred in the channel at the same edge.
* Below the macros, 38.5 um of full-width rows hold the input registers, the A0 rotator, the extractor
  and the output registers, next to the pins.
* Every macro has a 2.16 um halo, and a 5 um band along each macro pin edge is held at 50% placement
  density to leave room for the hold buffers on the macro inputs.
* About 552 signal pins sit on the spine edge on M5, with M3 as the second layer. In interface order
  from west to east they are the block-ack and set-up pins, then clock, reset and scan near the centre,
  then reports, replies, failed copies and ``drop`` toward the repacker. Supply pins are on M6.

Repacker
--------

* Cells 3,500 um\ :sup:`2`. At 56% this needs 6,250 um\ :sup:`2`, and the four queue macros take 1,500
  um\ :sup:`2`, for a core of 7,750 um\ :sup:`2`.
* The core is 54.22 x 143.10 um (55.9%), tall so that its west edge faces the spine and the east ends of
  the second bank column. The outline is 56.38 x 145.26 um.
* The west edge carries 888 link pins (failed copies 4 x 142, reports 4 x 35, replies 4 x 45). On M4 and
  M6 at every second track they need 49 um, centred on the spine. The east edge carries the 163 pins of
  requests, candidates, sent notifications and ``gft_head``.
* ``u_queue0`` and ``u_queue1`` sit on the north edge, ``u_queue2`` and ``u_queue3`` on the south edge,
  each pair MY and R0 with pin edges facing across a 12 um channel in the east half. The intake logic
  sits in the middle band beside the west pins.

Spine
-----

The spine is a region of top logic between the two bank rows, not a plain channel. M7 is vertical and
the partitions own M1 to M6, so every west-to-east bus runs in it on M2, M4 and M6. Counting a quarter of
the M2 tracks (the spine's own cells use the rest) and half of M4 and M6, it offers 6.5 + 10.4 + 7.8 =
24.7 wires per um.

.. table:: Spine load, busiest section (second bank column to the repacker)

   ===========================  =====
   bus                          wires
   ===========================  =====
   failed copies, 4 x 142       568
   reports and queries, 4 x 35  140
   window replies, 4 x 45       180
   group-frame enqueue          66
   total                        954
   ===========================  =====

954 / 24.7 = 38.6 um, so the spine is 40.5 um (150 rows) with the rest as spare. West of that section
the block-ack broadcast (about 290) and the set-up bus (42) join, but the buses of the second bank
column leave, because those banks place them at the east end of their spine edge. The west sections
carry about 840 wires and fit the same width.

Top
---

* The core is 2 x 87.48 + 40.5 = 215.46 um tall. With a 2.16 um margin the die is 219.78 um tall and
  1.6 x 219.78 = 351.6 um wide.
* From west to east the core holds a 15.0 um strip for the ingest, routing and enqueue registers, bank
  column 1 (``u_bank0`` above the spine, ``u_bank2`` below), a 5.4 um channel, bank column 2
  (``u_bank1``, ``u_bank3``), a 10.8 um channel, and an 81.1 um east column.
* The east column holds ``u_repacker`` centred on the spine, then ``u_gft`` (R0, pins west) flush with
  the east and north core edges. The descriptor stage, the candidate FIFOs and the ring node fill the
  bands above and below the repacker and the 48.9 um below ``u_gft``.
* ``u_bank0`` and ``u_bank1`` are placed R0 and ``u_bank2`` and ``u_bank3`` MX, so every bank has its pins
  on the spine and its macros on the die edge. MX keeps the x order of the pins, so a bus crosses the
  spine straight between mirrored banks.
* Ingest and enqueue pins are on the west edge, scheduler and descriptor pins on the east edge below
  ``u_gft``, ring pins on the north edge above the east column, and clocks, resets and scan at the south
  centre.
* Channels between partitions are 5.4 and 10.8 um, within the 12 um limit. Banks meet the die edge with
  only the core margin.
* Partitions route signals on M2 to M6 with supply pins on M6. The top routes on M2 to M7, and its grid
  runs on M7 to M9, with M8 and M9 carrying the power mesh.

Port budgets between levels
---------------------------

Every spine hop is a flop-to-flop path between partition registers. A partition output must leave within
150 ps of the clock, and a partition input must reach its first flop within 250 ps. Of the 1041.6 ps
period, 30 ps go to setup uncertainty and about 60 ps to the clock arrival difference between the two
ends, which leaves about 550 ps for the top's wire and repeaters. The longest hop, from a bank in the
first column to the repacker, is about 170 um. These budgets go into each partition's constraints.

The hold budget is the top's. A partition input may change no earlier than 50 ps after the partition's
mean clock arrival: the top's driving register gives its clock-to-output and the spine wire, and the
top's own hold repair meets the hold arcs of the partition's timing view, where the spine has setup room
to spare. A partition therefore repairs hold on its inputs against a minimum input delay of 50 ps, not
of 0, which would ask for about 55 ps of hold buffering at FF on every input register clocked after the
mean and cost each such path its share of the 250 ps input budget at SS. Outputs keep a minimum output
delay of 0.

Clock tree
==========

Insertion delay must be at most 595 ps from the ``clk`` pin to every flop and SRAM clock pin of every
level, read in the flat design with the 5% late derate at SS. Skew within the domain must be at most
100 ps.

* The top's tree takes 230 ps from the pin to each partition's clock pin, and each partition's tree 280
  ps to its sinks. The 510 ps become 536 ps with the derate, which leaves 59 ps under the cap.
* Clock buffers and gates are LVT (the gate wrapper instantiates ``ICGx1_ASAP7_75t_L``), because an RVT
  tree inside a bank alone comes to about 350 ps at SS.
  Clock wires are estimated on M5.
* Both partitions are built to the same 280 ps target. The repacker has the lighter clock load and is
  padded to the bank's figure. The top balances its own flops to 510 ps, the partitions' sink latency.
* The top's tree is built in two parts. The partitions' clock pins are taken off the root before the
  tree is built, and are fed by a trunk of LVT repeaters, one every 50 um, from the ``clk`` pin to the
  centre of those pins, then by one buffer for each group of pins within 30 um of each other in x (a
  bank above the spine and the bank below it share one). The tree builder then serves the top's own
  registers, and whichever side arrives early is padded at its root with single buffers until the top's
  mean sink latency equals the partition pins' mean latency plus the partitions' mean sink latency.
* SRAM clock pins are taken off the macro tree before the tree is built and hung on the register tree.
* Skew is split as 40 ps within a partition and 40 ps between the partitions' clock pins and the top's
  own flops. With the derate the two give 84 ps, which leaves 16 ps of the 100 ps.
* Each partition has one ``clk`` pin at the centre of its spine edge (bank) or west edge (repacker), so
  the top's tree reaches the four banks over equal distances.

Power grid and IR drop
======================

Static IR drop must be at most 3% per rail in total. The drops of the two levels add, so we give 0.8%
to the grid inside each partition and 2.2% to the top's grid, measured from its supply sources to the
partitions' M6 supply pins and its own cells.

.. table:: Power for IR analysis (TT, 0.7 V)

   ========  ================================  ======  =====  ===================  ========================
   level     macros                            macros  logic  area (um\ :sup:`2`)  density (W/mm\ :sup:`2`)
   ========  ================================  ======  =====  ===================  ========================
   bank      2 x 64x256 (3 mW), 64x64 (2 mW)   8 mW    6 mW   10,279               1.36
   repacker  4 x 256x34 (2 mW)                 8 mW    6 mW   8,190                1.71
   top       2048x39 (6 mW)                    6 mW    4 mW   27,970               0.36
   ========  ================================  ======  =====  ===================  ========================

The logic estimate is 0.3 uW a cell at 960 MHz, most of it in flops and the clock tree. The whole engine
draws about 80 mW, or 114 mA per rail.

Bump pitch
----------

The top is fed from a bump array on the M9 straps, not at every strap. We derive its pitch for the
densest region, the repacker at 1.71 W/mm\ :sup:`2`, which draws J = 2.44 uA/um\ :sup:`2` per rail.

* The M9 straps run north to south and the M8 straps east to west, 1.4 um wide, with VDD and VSS
  alternating every 2.5 um, so each rail has a strap every 5 um. At about 0.36 ohm a square, the mesh
  acts as a sheet of Rs = 0.36 x 5 / 1.4, about 1.3 ohm a square, for each rail.
* A bump of pitch p feeds a cell of p\ :sup:`2`. Taken as a disc of radius R = p / sqrt(pi) fed at a
  source of radius r0, the largest drop is (Rs J R\ :sup:`2` / 2)(ln(R / r0) - 1/2).
* A 16 um pad lands on every strap of its rail under it, two or three, and feeds them along 16 um,
  which acts as a source of about r0 = 6 um.
* At p = 50 um, R is 28.2 um and the mesh drop is about 1.3 mV, or 0.2% of 0.7 V.

We place each rail's bumps on a 50 um square grid, with VSS offset from VDD by 25 um in x and in y. On
the frozen 392.256 x 241.38 um die (run top-6), VDD bumps sit at x = 25 + 50i (i = 0 to 7) and
y = 25 + 50j (j = 0 to 4), and VSS bumps at x = 50 + 50i (i = 0 to 6) and y = 50 + 50j (j = 0 to 3),
40 and 28 bumps. The M9 VDD straps lie at x = 7.5, 12.5, 17.5 um and so on, and the VSS straps at
x = 10, 15, 20 um, so a VSS pad is centred on a VSS strap and lands on three, and a VDD pad lands on
the two VDD straps 2.5 um either side of its centre. VSS gets the three because it has fewer bumps.
For the IR run, each strap under a pad is given three source points 6 um apart.

The first mesh (1.6 um straps every 10 um a rail, one strap under each pad) was derived the same way
at 0.45%, but measured far more. In an IR probe of top-7 with top-6's partition powers, halving the
M8 and M9 resistance took the worst VSS drop from 16.6 to 12.0 mV, so the mesh, not the vias to the
partitions, was most of the top's drop. The deck allows M8 and M9 at most 2 um wide and wants 1 um
between long edges, so the mesh was made denser rather than wider. The sign-off IR run is the
measure, and this derivation only sets the starting pitch.

The M7 straps stand every 5.4 um for each rail. Sign-off's IR run takes a partition's current into
the top grid on its M6 pins, and with M7 every 10.8 um it ran up to 6 um along a 0.288 um M6 pin to
the nearest strap. In run top-6 that gave 19.6 mV on VSS at ``u_bank3`` (2.79%), against 5 to 7 mV on
the spine beside it.

Protocol models
===============

Two Murphi models check the protocol at the smallest size at which requests collide, and ``make model``
runs them outside CI. They check ownership, data, order and deadlock, and each counterexample becomes a
test.

The message model covers the block acks, set-ups, reports, queries and replies, failed-copy and RELEASE
beats, candidates and sent notifications between one bank, the repacker and the descriptor stage.

* Sizes are 2 stations, an SN space of 8 with a window of 2, one retry queue of 2 runs, 2 requests, one
  entry per candidate slot, a block-ack buffer of 1 and an intake buffer of 2.
* It leaves out the other three banks, the gathering of reports into runs (one report per copy), the
  byte budget (a copy fits or not at random), the group-frame table, the ring and its crossing, and
  every timing detail of the pipeline.
* Switches select the behind-window rule of version 1 or the overlap-only rule, and the alternatives to
  the decisions below.

The model needed these decisions, which this specification takes over.

* A request trusts its reply's next SN only if no earlier request for the station was open at its
  arrival (see Requests).
* A RELEASE beat may pass another station's beat that waits for a queue (see Intake).
* A block ack that waits in the bank when a set-up of its station is applied is dropped as stale.
* The host sets up only a quiet station and never sets up an active station with active 1.
* SNs behind the reply's window start are purged from the queue when a user starts to fill, so sent
  notifications retire retries exactly from the head.

The pipeline model, which covers the bank pipeline cycle by cycle with its bypass, is not written yet.
No run results are recorded here yet.
