########################
Boarfish-MRE interface
########################

.. |REQUEST_LOOKUP| replace:: **REQUEST_LOOKUP = 3 cycles from acceptance at the pins**

This note gives everything that can be seen at the engine's ports and registers. The behaviour behind
them (window rules, extraction, candidates, budget) is given in the Boarfish-MRE specification, sections
Bank, Repacker and Top, and is not repeated here.

Top ports
=========

Budgets are external delays in mode ``func`` against the clock named. An input budget is the time after
the clock edge at which the data arrives at the pin, and an output budget is the time that the receiver
needs before the next edge. Every port is registered next to its pin.

.. table:: ``mre_top`` ports

   =====================================  ======  ======  ========================  =============================
   port                                   dir     width   clock                     budget
   =====================================  ======  ======  ========================  =============================
   ``ba_valid``, ``ba_data``              in      1, 290  ``clk``                   470 ps in
   ``ba_ready``                           out     1       ``clk``                   470 ps out
   ``gq_valid``, ``gq_data``              in      1, 64   ``clk``                   570 ps in
   ``gq_ready``                           out     1       ``clk``                   570 ps out
   ``sr_valid``, ``sr_data``              in      1, 48   ``clk``                   420 ps in
   ``sr_ready``                           out     1       ``clk``                   420 ps out
   ``ds_valid``, ``ds_data``              out     1, 96   ``clk``                   520 ps out
   ``ds_ready``                           in      1       ``clk``                   520 ps in
   ``ring_in_valid``, ``ring_in_data``    in      1, 48   ``ring_clk``              4 ns in
   ``ring_out_valid``, ``ring_out_data``  out     1, 48   ``ring_clk``              4 ns out
   ``clk``, ``ring_clk``                  in      1, 1    clock                     1041.6 ps and 10 ns
   ``rst_n``, ``ring_rst_n``              in      1, 1    asynchronous              none
   ``scan_en``                            in      1       ``clk``                   40% of the period, both modes
   ``scan_in``, ``scan_out``              in,     8, 8    bit 7 ``ring_clk``, bits  40% of the period, in and out
                                          out             6:0 ``clk``
   =====================================  ======  ======  ========================  =============================

The ingest and enqueue pins sit on the west edge, the scheduler and descriptor pins on the east edge, the
ring pins on the north edge, and clocks, resets and scan on the south edge.

Valid and ready
---------------

A word moves on ``ba``, ``gq``, ``sr`` and ``ds`` in a cycle in which valid and ready are both 1 at the
rising edge of ``clk``. Once a sender raises valid, it keeps valid and the data unchanged until the word
moves. Ready can rise and fall without a transfer. Ready outputs are registers, so the engine keeps a
two-entry skid buffer behind each input link. The ring has no ready. A ring word moves in every
``ring_clk`` cycle in which its valid is 1.

Port words
==========

All words are packed with the most significant field first.

.. table:: Block ack, ``ba_data`` (``ba_word_t``)

   =======  ============  =============================================================================
   bits     field         meaning
   =======  ============  =============================================================================
   289:284  ``link_id``   must equal ``CONFIG`` [5:0], else the word is foreign
   283:28   ``bitmap``    bit i acknowledges SN = SSN + i
   27:16    ``ssn``       starting sequence number
   15:12    ``fragment``  bits 2:1 give the bitmap length (0 for 64, 2 for 256), bits 3 and 0 must be 0
   11:8     ``tid``       traffic identifier
   7:0      ``station``   0 to 255, bits 1:0 select the bank and bits 7:2 the index inside it
   =======  ============  =============================================================================

With a 64-bit bitmap, bitmap bits 255:64 are ignored.

.. table:: Group-frame enqueue, ``gq_data`` (``gq_word_t``)

   =====  ============  =======================
   bits   field         meaning
   =====  ============  =======================
   63:50  ``reserved``  must be 0
   49:39  ``frame``     must equal ``GFT_HEAD``
   38:28  ``length``    frame length in bytes
   27:0   ``address``   buffer address
   =====  ============  =======================

.. table:: Scheduler request, ``sr_data`` (``sr_word_t``)

   =====  =============  ==================================================
   bits   field          meaning
   =====  =============  ==================================================
   47     ``last_user``  last user of the PPDU
   46:34  ``tag``        PPDU tag, returned in every descriptor of the user
   33:12  ``budget``     byte budget of the user
   11:8   ``user``       user index in the PPDU
   7:0    ``station``    station served
   =====  =============  ==================================================

.. table:: Descriptor, ``ds_data`` (``ds_word_t``)

   =====  ===============  ===================================  ==============================
   bits   field            copy descriptor                      end descriptor
   =====  ===============  ===================================  ==============================
   95     ``budget_stop``  0                                    1 if the budget ended the user
   94     ``end_ppdu``     0                                    the request's ``last_user``
   93     ``end_user``     0                                    1
   92     ``copy``         1                                    0
   91     ``retry``        1 for a retry, 0 for a fresh copy    0
   90:87  ``tid``          station's TID                        station's TID
   86:76  ``length``       from the group-frame table           0
   75:48  ``address``      from the group-frame table           0
   47:37  ``frame``        frame index, (sn + offset) mod 2048  0
   36:25  ``sn``           sequence number                      0
   24:12  ``tag``          request's tag                        request's tag
   11:8   ``user``         request's user                       request's user
   7:0    ``station``      request's station                    request's station
   =====  ===============  ===================================  ==============================

Every request gets exactly one end descriptor, after its copies. A user's copies are its retries in
queue order and then its fresh copies in SN order, and users follow in request order. A user with
nothing to send, or of an inactive station, gets only its end descriptor.

.. table:: Ring word, ``ring_in_data`` and ``ring_out_data`` (``ring_word_t``)

   =====  =========  ======================================================
   bits   field      meaning
   =====  =========  ======================================================
   47     ``write``  1 write, 0 read
   46     ``done``   1 once a node has answered the word
   45     ``error``  set in the answer for a refused access or a busy node
   44:40  ``hop``    number of nodes still to pass before the addressed one
   39:32  ``index``  register index
   31:0   ``data``   write data, or read data in the answer
   =====  =========  ======================================================

Ring node rules
---------------

* A word with ``done`` 0 and ``hop`` 0 is for this node. If the node is idle it is served, and its answer
  leaves with ``done`` 1, ``hop`` 0, the same ``write`` and ``index``, ``error`` as in the register map,
  and ``data`` equal to the read value for a read or the write word's data, unchanged, for a write.
* A word for this node that arrives while the node is busy is forwarded at once with ``done`` 1 and
  ``error`` 1, its other fields unchanged. The node is busy from taking a word until its crossing
  handshake has finished. The answer leaves on ``ring_out`` after an edge E. A word for this node
  taken at E + 2 or later is served, and one taken at E or E + 1 may be refused.
* A word with ``done`` 0 and another ``hop`` is forwarded with ``hop`` - 1, and a word with ``done`` 1 is
  forwarded unchanged.
* A word taken at one rising edge of ``ring_clk`` leaves on ``ring_out`` after the next. Forwarded words
  keep their order. An answer leaves in the first cycle in which no word is forwarded.

Registers
=========

The registers sit in the core domain and are reached through the ring. Counters are 32 bits and wrap.

.. table:: Register map

   =====  ================  ===========  ===========  =========================================================
   index  name              access       reset        content
   =====  ================  ===========  ===========  =========================================================
   0      ``ID``            RO           0x4D52_4501  engine identifier
   1      ``CONFIG``        RW           0            [5:0] link ID of accepted block acks
   2      ``SETUP_DATA``    RW           0            [11:0] start SN, [22:12] group-frame offset, [26:23] TID
   3      ``SETUP_GO``      WO, reads 0  none         [7:0] station, [8] active. A write applies a set-up with
                                                      ``SETUP_DATA`` to the owning bank.
   4      ``BA_FOREIGN``    RO           0            block acks dropped for their link ID
   5      ``BA_MALFORMED``  RO           0            block acks dropped for their fragment field
   6      ``BA_DROPPED``    RO           0            block acks dropped in the banks (inactive station, TID
                                                      mismatch, ahead beyond the next SN, stale after a
                                                      set-up)
   7      ``GQ_DROPPED``    RO           0            enqueue words dropped (frame not ``GFT_HEAD``, or
                                                      reserved bits set)
   8      ``GFT_HEAD``      RO           0            [10:0] row that the next enqueued frame takes
   9      ``DESCRIPTORS``   RO           0            descriptors transferred on ``ds``
   =====  ================  ===========  ===========  =========================================================

Unused bits read 0. A write to an RO register, or any access to an index above 9, is answered with
``error`` 1 and changes nothing, and a read of such an index returns ``data`` 0. A read of ``SETUP_GO`` returns 0 without error. The answer to a
``SETUP_GO`` write leaves only once the bank has applied the set-up. A word that is both foreign and
malformed counts as foreign only.

Resets at the ports
===================

.. list-table:: Resets
   :header-rows: 1

   * - item
     - ``rst_n``
     - ``ring_rst_n``
   * - minimum low time
     - 8 ``clk`` cycles
     - 4 ``ring_clk`` cycles
   * - ports held
     - ``ba_ready``, ``gq_ready``, ``sr_ready`` and ``ds_valid`` low
     - ``ring_out_valid`` low, ``ring_in`` ignored
   * - ready after release
     - within 80 ``clk`` cycles of ``rst_n`` rising, after the banks' sweep
     - the first word is taken at the third rising ``ring_clk`` edge after ``ring_rst_n`` rises
   * - state after release
     - registers at their reset values, every station inactive, queues and table empty
     - ring node idle

Because of the reset synchronizers, a ready output can stay high for up to three ``clk`` cycles after
``rst_n`` falls, and a transfer taken then is discarded. Likewise ``ring_out_valid`` can stay high, and
an answer can leave, for up to three ``ring_clk`` edges after ``ring_rst_n`` falls. A release that is not aligned to the clock
can add one cycle to each figure. The effect of each reset on the other domain is given in the
specification, section Clocks, modes and resets.

Block acks behind the window start
==================================

A block ack is behind when d = (SSN - ws) mod 4096 is 2048 or more, with ``ws`` and ``next`` the
station's window start and next SN as left by every operation that started before it. We write its
distance behind the window start as b = (ws - SSN) mod 4096, from 1 to 2048, and its coverage as L
(64 or 256). Bitmap bit i acknowledges SN SSN + i, so the bits at or above b (SNs ws to SSN + L - 1)
overlap the window and the bits below b lie behind it. The station checks come first and are not
changed: an inactive station or another TID drops the block ack and counts it in ``BA_DROPPED``.

Version 1 and after the ECO
---------------------------

Version 1 rotates the bitmap left by SSN mod 256 and merges it over its whole coverage. For the
overlapping bits that rotation is right. The bits behind the window start are not shifted out of the
window but carried round to its far end: bit i below b lands on the position of SN ws + 256 - b + i
when b is at most 256, and on the window SN that is congruent to SSN + i mod 256 when b is larger. A
set bit there marks a copy acked that the block ack says nothing about, so that copy is never retried,
and a clear bit on a sent copy extracts it as failed, so a copy still in flight is retried.

After the ECO only the overlapping bits merge.

* Bits at or above b set the acked bits of SNs ws to SSN + L - 1. Bits below b are ignored.
* The failed copies are the overlapping SNs that are sent and not acked after the merge. They are
  extracted from ``ws`` in SN order and their sent bits are cleared, as for a block ack at the window
  start.
* Sent and acked bits outside the overlap are unchanged.
* ``ws`` is never set to the SSN. The acked prefix from ``ws`` is retired, capped at ``next``, as after
  every block ack that is not dropped, so a behind block ack whose bit b is set moves ``ws`` forward.
* The block ack is not dropped, gives no ``drop`` pulse and is not counted in ``BA_DROPPED``, even when
  nothing overlaps. With no overlap it merges and extracts nothing, and only the retire can change the
  window word.

Block acks at and ahead of the window start are not changed. After an ahead move the whole coverage
lies in the new window, so the model's rule below holds for them too.

.. table:: Outcome by distance behind the window start

   ============  ===================  ====================  ============================================
   b             64-bit bitmap,       256-bit bitmap,       version 1, bits below b
                 bits merged          bits merged
   ============  ===================  ====================  ============================================
   0 (at ws)     0 to 63, all         0 to 255, all         none, the block ack is not behind
   1             1 to 63              1 to 255              bit 0 onto ws + 255
   63            63 only (SN ws)      63 to 255             bits 0 to 62 onto ws + 193 to ws + 255
   64            none                 64 to 255             bits 0 to 63 onto ws + 192 to ws + 255
   255           none                 255 only (SN ws)      64-bit: bits 0 to 63 onto ws + 1 to ws + 64.
                                                            256-bit: bits 0 to 254 onto ws + 1 to
                                                            ws + 255
   256           none                 none                  every bit i onto ws + i
   257 to 2048   none                 none                  every bit onto the window SN congruent to
                                                            SSN + i mod 256 (onto ws + i again at 512,
                                                            768 and so on up to 2048)
   ============  ===================  ====================  ============================================

A behind 64-bit block ack therefore overlaps the window by at most 63 bits and a 256-bit one by at most
255, and the one-bit overlaps are b = 63 and b = 255. A whole bitmap overlaps only at b = 0.

Order against the next operation
--------------------------------

The behind test, the overlap and the retire use the window word, sent bits and acked bits left by the
operation before, also when that operation is for the same station and started only two cycles earlier,
in which case the bank takes them through its bypass. Two operations for one station therefore give the
same result as if the first had been written back before the second started.

* A block ack that retires ``ws`` from 100 to 120, followed by a 64-bit block ack at SSN 110 in the next
  operation: the second is 10 behind and merges bits 10 to 63 (SNs 120 to 173). Taken against the old
  start it would look ahead by 10 and move ``ws`` back to 110.
* An ahead block ack that moves ``ws`` from 1000 to 1164, followed by a 64-bit block ack at SSN 1120: the
  second is 44 behind and merges bits 44 to 63 (SNs 1164 to 1183).
* A behind block ack whose overlap acks SNs 300 to 309 retires ``ws`` from 300 to 310. A block ack at SSN
  300 in the next operation is then 10 behind.
* A report followed by a behind block ack: the block ack sees the reported sent bits. A reported copy in
  the overlap whose bit is clear is extracted as failed. A reported copy outside the overlap is left
  alone, so a report of copies outside the overlap gives the same result in either order.

Reference model
---------------

The testbench's model applies each block ack whole, in the order of acceptance, so it needs no bypass.
After the ahead move it merges bit i (i below L) only where (SSN + i - ws) mod 4096 is below 256, with
``ws`` as it stands at that point, and takes the same SNs as the coverage for the failed copies. For a
block ack at or ahead of the window start every covered SN passes that test, so the rule changes only
behind block acks. A switch in the model keeps the version-1 rule. Each directed case behind the window
start checks that the two rules give different descriptors, so that it is known to reach the erratum,
and each case at or ahead of the window start checks that they give the same.

The change in the bank
----------------------

The change goes in as an ECO on the signed-off bank and may change at most 3% of its instances, about
1,360 of the 45,439 cells of run bank-13, in each of the four copies. The overlap is the span clipped to
[ws, SSN + L), which ``mre_bank_align`` already forms for a report that starts 1 to 256 behind the
window start and ends 1 to 255 past it. A behind block ack takes that clip in place of its whole span,
for the merge mask and for the failed-copy mask alike, and every other signal of the bank keeps its
version-1 function.

Where requests meet
===================

Each row gives the outcome when two requests meet on one address or resource, or says that their order
is free and what each order gives.

.. list-table:: Ordering outcomes
   :header-rows: 1

   * - requests
     - outcome
   * - two block acks for one station
     - applied in the order of acceptance, each seeing the result of the one before
   * - two bank operations for one station, two or more cycles apart
     - the later one sees the earlier one's result
   * - block ack or report, then a behind block ack for the same station in the next operation
     - the behind block ack is judged and clipped against the window word and the bitmaps that the
       earlier operation left (see Block acks behind the window start)
   * - behind block ack, then a block ack or report for the same station in the next operation
     - the later one sees the behind block ack's merge and retire, which touch nothing outside its
       overlap
   * - block ack, then a descriptor for the same station
     - the block ack is applied before the descriptor's report, unless it waited for a full repacker.
       Then the order is free, and the descriptor's copies can be retried once more as duplicates.
   * - descriptor, then a block ack for the same station
     - order free. A copy that the block ack shows missing is extracted only if its report was applied
       first, and otherwise by the next block ack. With nothing contending, a block ack accepted one
       cycle or more after a user's end descriptor sees that user's reports.
   * - report, then a query to the same bank
     - the reply reflects the report
   * - query and block ack for one station
     - order free. The reply reflects the block acks applied before it, and an older window start in the
       reply only leads to a retry that the receiver discards or to fewer fresh copies.
   * - two requests in a row for one station
     - the second user starts after the first user's end has returned. Its fresh copies continue from
       the first user's last fresh copy plus one, and its retries include those the first left unsent.
   * - requests for one station with others between them
     - fresh SNs continue without repeat in any interleaving, whatever the age of each reply
   * - enqueue, and a request whose fresh copies reach that frame
     - order free. The frame is offered only once it is written and ``GFT_HEAD`` has passed it.
   * - enqueue and descriptor read of the table
     - the read goes first and the enqueue waits. A fresh copy is never read from the row being written.
   * - set-up and block acks for its station
     - order free. A block ack applied before the set-up is overwritten by it, one still waiting in the
       bank is dropped as stale (counted in ``BA_DROPPED``), and one arriving later meets the new window.
       Runs that the bank has sent before a deactivation leave before its RELEASE, and runs still in
       the bank's extractor are dropped. No such run is offered after the deactivation.
   * - set-up and requests, candidates or reports for its station
     - not allowed. The host sets up a station only while no request for it is outstanding and its last
       user's descriptors have all been emitted.
   * - set-up with active 1 on an active station
     - not allowed. To restart a station, write active 0 and then active 1.
   * - deactivation of a station in service (outside the rule above)
     - the user in service completes with the candidates already offered, and the queue is freed at its
       end.
   * - beats from several banks at the repacker
     - order between banks free, each bank's beats in order
   * - RELEASE and run beats waiting in one intake buffer of the repacker
     - the RELEASE can pass runs of other stations, which keep their order. Runs of its own station that
       it passes are freed with its queue without being written, so no run extracted before a
       deactivation is offered after it.
   * - ring word for this node while it is busy
     - forwarded with ``done`` 1 and ``error`` 1
   * - forwarded word and an answer at ``ring_out``
     - the forwarded word goes first
   * - counter increment and a read of it
     - order free, the read returns the value before or after the increment
   * - core reset during a ring access
     - the access is performed once, or again after the sweep if its acknowledge was lost. A read answered
       after the reset returns the reset value.
   * - ring reset during a ring access
     - no answer leaves. An access that the core had started is completed, a ``SETUP_GO`` write included.
   * - both resets together
     - both domains start from reset, in either order of release. No access is performed, and the first
       ring word after both releases is served.

Figures at the ports
====================

.. table:: Interface figures

   =============================  =============  ==============================================================
   figure                         target         how it is measured
   =============================  =============  ==============================================================
   ``ba_merges_per_kcycle``       at least 500   block acks accepted for one bank per 1000 cycles, the ingest
                                                 never empty. One bank alone keeps 500 only with block acks
                                                 that fail no copy. With one run beat each (1 to
                                                 ``FAIL_LANES`` runs) it takes 331, and with two beats 167
   ``queue_intake_per_kcycle``    at least 4000  runs taken into the queues, counted by conservation (every run
                                                 of an accepted block ack is later offered as retries), over
                                                 repeated bursts of under 256 cycles with the queues drained
                                                 between them, while at least two banks hold failures, until
                                                 1000 intake cycles are counted. A burst counts the cycles
                                                 from its first block ack's acceptance to its last run's
                                                 arrival in a queue, less the first-copy path
   ``descriptors_per_kcycle``     at least 1000  ``ds`` transfers per 1000 cycles from the first to the last
                                                 descriptor of a request set whose users end by running out of
                                                 copies, including one of 16 users with 3 copies each
   ``first_copy_latency_cycles``  at most 13     see below
   =============================  =============  ==============================================================

A request set whose users end by budget loses one cycle per user, and the testbench reports that rate
beside ``descriptors_per_kcycle``.

First-copy latency
------------------

The queue write cannot be seen at the ports. The repacker first examines a user's retry queue exactly
REQUEST_LOOKUP cycles after the request is accepted (``sr_valid`` and ``sr_ready``), when nothing
contends.

|REQUEST_LOOKUP|: the top's skid buffer and forward register take two cycles to the repacker's request
register, and the repacker examines the queue in the cycle after that register loads. A user's retries
are the runs written to the queue in that cycle or earlier.

The testbench finds the smallest gap k, from the block ack's acceptance to the request's acceptance, for
which the block ack's first failed copy appears as a retry among that user's descriptors. It prints
k + REQUEST_LOOKUP as ``first_copy_latency_cycles`` and k on a line of its own. This figure therefore rests
on the stated constant. The path itself is 10 cycles by design.

The same method times a block ack's last run. When one bank alone holds failures, the last run of a
block ack of B run beats is in its queue 10 + 6 x floor((B - 1) / 2) + ((B - 1) mod 2) cycles after the
acceptance, because that bank sends a pair of beats every 6 cycles: 10 cycles for one beat, 11 for two,
17 for four and 53 for sixteen (64 isolated failed copies at ``FAIL_LANES`` 4).

Partition ports
===============

These ports are seen only inside the top, but they carry the partition budgets. Every partition output
must leave within 150 ps of the clock and every input must reach its first flop within 250 ps, in mode
``func``, against ``clk``.

.. table:: ``mre_bank`` ports

   ======================================  ===========  ==========================  ==============================
   port                                    dir          width                       word or meaning
   ======================================  ===========  ==========================  ==============================
   ``ba_valid``, ``ba_data``               in           1, 279                      ``bank_ba_t``
   ``ba_credit``                           out          1                           credit, block-ack buffer of 2
   ``su_valid``, ``su_data``               in           1, 34                       ``bank_setup_t``, one
                                                                                    outstanding
   ``su_ack``                              out          1                           pulse once the set-up is
                                                                                    written, for a
                                                                                    deactivation when its
                                                                                    RELEASE leaves
   ``rq_valid``, ``rq_data``               in           1, 33                       ``bank_rq_t``
   ``rq_credit``                           out          1                           credit, report and query
                                                                                    buffer of 2
   ``wr_valid``, ``wr_data``               out          1, 44                       ``bank_reply_t``, no
                                                                                    back-pressure
   ``fc_valid``, ``fc_data``               out          1, 6 + 33 x ``FAIL_LANES``  [5:0] local station, lane i at
                                                                                    [6 + 33i +: 33]. No valid lane
                                                                                    means RELEASE.
   ``fc_credit``                           in           1                           credit, repacker intake buffer
                                                                                    of 3. A run beat is sent
                                                                                    only with 2 credits held, a
                                                                                    RELEASE with 1
   ``drop``                                out          1                           pulse for each block ack
                                                                                    dropped in the bank
   ``clk``, ``rst_n``                      in           1, 1                        clock, synchronized core reset
   ``scan_en``, ``scan_in``, ``scan_out``  in, in, out  1, 4, 4                     scan
   ======================================  ===========  ==========================  ==============================

.. table:: ``mre_repacker`` ports (``FAIL_LANES`` = 4)

   ======================================  ===========  =======  ==============================================
   port                                    dir          width    word or meaning
   ======================================  ===========  =======  ==============================================
   ``fc_valid``, ``fc_data``               in           4, 560   bank b at [140b +: 140], station [7:0] with
                                                                 bits 1:0 = b filled by the top and bits 7:2
                                                                 the bank's local station
   ``fc_credit``                           out          4        one per bank, intake buffer of 3
   ``rq_valid``, ``rq_data``               out          4, 132   ``bank_rq_t`` per bank, reports and queries in
                                                                 one ordered stream
   ``rq_credit``                           in           4        one per bank
   ``wr_valid``, ``wr_data``               in           4, 176   ``bank_reply_t`` per bank
   ``sr_valid``, ``sr_data``               in           1, 48    ``sr_word_t`` forwarded by the top
   ``sr_credit``                           out          1        credit, request table of 16
   ``cd_valid``, ``cd_data``               out          1, 82    ``candidate_t``
   ``cd_credit``                           in           2        one per slot, FIFO of 8 each
   ``tx_valid``, ``tx_data``               in           1, 16    ``sent_t``, no back-pressure
   ``gft_head``                            in           11       row that the next enqueued frame takes
   ``clk``, ``rst_n``                      in           1, 1     clock, synchronized core reset
   ``scan_en``, ``scan_in``, ``scan_out``  in, in, out  1, 4, 4  scan
   ======================================  ===========  =======  ==============================================

Internal words
--------------

.. table:: Words between levels (bits, most significant first)

   =====================  =====================================================================================
   word                   fields
   =====================  =====================================================================================
   ``bank_ba_t`` (279)    [278:23] bitmap, [22] long bitmap, [21:10] SSN, [9:6] TID, [5:0] station
   ``bank_setup_t`` (34)  [33] active, [32:29] TID, [28:18] offset, [17:6] start SN, [5:0] station
   ``bank_rq_t`` (33)     [32] query, [31:28] tag (query), [27] fresh, [26:18] count 1 to 256, [17:6] first SN
                          (report), [5:0] station
   ``bank_reply_t`` (44)  [43] active, [42:39] TID, [38:28] offset, [27:16] next SN, [15:4] window start, [3:0]
                          tag
   ``fail_run_t`` (33)    [32] valid, [31:23] length 1 to 256, [22:12] frame, [11:0] SN
   ``candidate_t`` (82)   [81] slot, [80:77] sequence, [76] last user, [75:63] tag, [62:41] budget, [40:37]
                          user, [36:29] station, [28] copy (0 for the end entry), [27] retry, [26:23] TID,
                          [22:12] frame, [11:0] SN
   ``sent_t`` (16)        [15] end of user, [14] budget stop (end only), [13] slot, [12] retry (copy only),
                          [11:0] SN (copy only)
   =====================  =====================================================================================

The repacker does not read the slot bit of ``sent_t``. Sent reports arrive in the order in which the
descriptor stage issued the users, so the repacker already knows each report's slot from its own
sequence. The bit is kept for the descriptor stage's records and for trace.
