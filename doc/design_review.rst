#############################
Boarfish-MRE design review
#############################

The architecture plan was reviewed before any design work by reviewers who had no part in it, working
concrete cases through it. Rows R1 to R13 are the faults of the first review, and rows S1 to S6 those of
a second review of the revised plan. Rows M1 to M6 and P1 come from the Murphi models, rows B1 to B4
from the testbench. Rows D1 and D2 record later departures from the plan (reset behaviour and enqueue
latency), and rows L1 to L14 faults found in layout and sign-off. Rows R14 to R15 come from a review of
the change of bank select to station bits [1:0], and row B5 from the bench written for it. Rows B6 and
B7 are faults found at the engine's ports after release 1.0, row L33 one found in the shift
constraints, row L34 one found in the sign-off that followed, and row L35 one found in shift timing after L33. Every fix is part of the Boarfish-MRE specification. Tests
are selected with ``+test=NAME``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With the bitmaps read in A1 and written in A3 on one port, a block ack accepted at cycle 0 writes
       at 3, where the next one, accepted at 2, must read. A bank then merges one block ack every three
       cycles instead of two.
     - serious
     - Write in A4, three cycles after the read, so reads and writes fall on opposite cycles. An operation
       two cycles behind one for the same station takes its A3 registers in A2.
     - ``ba_back_to_back``, pipeline model
   * - R2
     - The window word reached the next operation late and was written back whole. A report moving the
       next SN from 180 to 184, followed two cycles later by a block ack for the station, wrote 180 back.
       An ahead block ack moving the window start from 1000 to 1164, followed by one at SSN 1120, was
       compared with 1000 and moved the window back to 1120. Prefix count and next mask in one cycle came
       to about 1.6 ns at SS.
     - serious
     - Read ``u_wstate`` in A1, form the distance and the masks in A2 from the bypassed window word beside
       the macro read, and write only the changed fields through the write mask.
     - ``same_station_report``, ``ahead_then_ba``, placed timing of the bank at SS, ``window_edges``
   * - R3
     - An early window query misses the current user's reports. Station 9 at next SN 400 is served 400 to
       405, the next request for station 9 is answered 400, and 400 to 405 go out a second time.
     - serious
     - The repacker keeps its own next SN and takes only the window start from a reply that is older than
       the station's latest fresh report, for any interleaving of requests.
     - ``same_station_requests``, message model
   * - R4
     - Intake and retry reads share the single-port queue memories. With one-copy runs the user being
       served reads every cycle, no four-run beat can be written, and the banks and then the ingest stall.
     - serious
     - The user being served reads a whole stripe of four entries into a head buffer, so reads take at
       most one cycle in four.
     - ``intake_while_serving``
   * - R5
     - Every budget stop cost a round trip to the repacker, so 16 users of four frames each gave 64
       descriptors in about 112 cycles.
     - moderate
     - Candidates come in two slots, current and next user. The descriptor stage ends a user itself and
       goes on with the other slot. One table read per budget stop remains.
     - ``descriptor_rate``, ``budget_stop``, ``budget_stop_retries``
   * - R6
     - A held extractor blocked window queries. With all 16 queues bound to bank 0 stations 0 to 15, a
       block ack with failures for station 20 holds bank 0, a request for station 3 queries bank 0 behind
       it, and nothing moves again.
     - serious
     - A held extractor stalls only block acks. Reports, queries and set-ups pass it.
     - ``all_queues_bound``, deadlock check of the message model, ``held_intake``
   * - R7
     - A core reset alone lost the queue entries while the bitmaps in SRAM kept those copies as neither
       sent nor acked, so the window never moved past them.
     - serious
     - Every bank sweeps its 64 stations (active bit and both bitmaps cleared) with every core port not
       ready. D1 moves the sweep after the reset.
     - ``core_reset_mid_traffic``, ``both_resets``
   * - R8
     - An ahead block ack beyond the next SN locked the station. With window start and next SN at 0, a
       stale block ack at SSN 1500 moved the window start to 1500 and the window read full from then on.
       The same happened at the wrap with window start 4000, next SN 4050 and SSN 100.
     - moderate
     - Move the window start only while SSN - window start does not exceed next SN - window start (mod
       4096). Any other ahead block ack is dropped and counted in ``BA_DROPPED``.
     - ``ba_ahead_beyond_next``, ``window_edges``
   * - R9
     - A one-cycle extractor for four runs (saturating count of run starts over 256 positions, encode,
       add) takes about 1.64 ns at SS.
     - serious
     - Two stages, selecting the run starts and then encoding and adding. The latency path uses 10 of the
       13 cycles.
     - placed timing of the bank at SS, ``first_copy_latency``, ``full_window_patterns``
   * - R10
     - The spine was sized for the block-ack broadcast and the bank-to-repacker buses only. With reports,
       queries, replies, enqueue and set-up it carries about 1,030 wires, and the spine's own cells use
       part of M2.
     - moderate
     - Count every west-to-east bus and size the spine with a quarter of M2 and half of M4 and M6 usable,
       which gives 40.5 um.
     - global-route congestion map of the top
   * - R11
     - With the 5% late derate and an RVT tree, 250 ps in the top and about 350 ps in a bank reach about
       630 ps, over the 595 ps cap.
     - moderate
     - LVT clock buffers and gates, with 230 ps in the top and 280 ps in each partition, 536 ps with the
       derate.
     - flat insertion and skew run at every corner
   * - R12
     - The plan set no partition port budgets, and the A0 rotation sat unregistered behind the bank's
       input pins.
     - moderate
     - Register every partition port. Outputs leave within 150 ps of the clock and inputs reach a flop
       within 250 ps, which leaves about 550 ps for the top's wire.
     - partition constraints and sign-off timing, flat timing
   * - R13
     - The requirements take "one per queue" while the plan keeps 16 user queues in four memories.
     - decision
     - One run per queue memory per cycle over four memories, up to four runs a cycle.
     - ``queue_intake``
   * - S1
     - The next user's candidates were filled while the current user was served, also when both named
       the same station. If the first user is offered fresh SNs 400 to 409 and its budget stops after
       402, the second, filled from 410, leaves 403 to 409 unsent, and the bank's next SN stays at 403
       because the fresh report at 410 does not match it.
     - serious
     - A request that names the same station as the one before it is filled only after the earlier user's
       end and rewind have reached the repacker.
     - ``same_station_requests``, ``budget_stop``, ``budget_stop_retries``
   * - S2
     - A report that named only bit positions, or set bits outside the window, could mark as sent an SN
       256 ahead of a retry whose SN had meanwhile fallen behind the window start. The next block ack then
       extracted a copy that was never sent.
     - serious
     - Reports carry full 12-bit SNs, and the bank sets only the sent bits that lie inside the current
       window.
     - ``report_window_bits``
   * - S3
     - A deactivated station kept its bound queue, which no request would empty, so each deactivation could
       lose one of the 16 queues. Set-ups carried on the block-ack bus also waited behind a held extractor,
       against R6.
     - serious
     - A deactivating set-up sends a RELEASE beat through the bank after the station's runs, and the
       repacker frees the queue. Set-ups have their own bank input register.
     - ``station_release``, ``setup_mid_traffic``
   * - S4
     - The end of a user was marked on its last candidate, so a user with no copies had nothing to carry
       the mark and the descriptor stage waited for it.
     - serious
     - The end of a user is its own candidate entry and its own descriptor (copy 0), valid for a user with
       no copies.
     - ``empty_user``
   * - S5
     - Only the current and the next request were queried. With many short users, a user's query left
       only when it became the next one, and its round trip was longer than a three-copy user takes to
       serve, so the descriptor stage waited between users.
     - moderate
     - Every request's window query is sent on arrival, and up to 16 replies are held in the request
       table.
     - ``query_burst``, ``descriptor_rate``
   * - S6
     - A steady 1000-cycle intake measurement cannot reach four runs a cycle. The queues hold 16 x 64 =
       1024 runs, which that rate fills in 256 cycles, and intake then falls to the drain rate.
     - moderate
     - Measure intake over repeated bursts of under 256 cycles with the queues drained between them.
     - ``queue_intake``
   * - D1
     - The plan ran the bank sweep inside a reset long enough to cover it. ASAP7 scan flops have no reset
       pin, so a sweep counter that runs while reset is held has no defined start, and the SoC would need
       a minimum reset of over 64 cycles.
     - decision
     - Sweep after ``rst_n`` rises, with every core port not ready until the sweep ends and the banks have
       returned their credits. The minimum reset is 8 ``clk`` cycles and the ports are ready within 80.
     - ``core_reset_mid_traffic``, ``both_resets``
   * - M1
     - Found by the message model. A retry whose window start had moved on was reported late and set a
       sent bit at its position mod 256, which then stood for an SN that was never sent.
     - serious
     - Same fix as S2: full SNs in reports and only bits inside the window are set.
     - ``report_window_bits``, message model
   * - M2
     - Found by the message model. A set-up that crosses a request, candidate or report of its own station
       mixes the old and new life of the station.
     - moderate
     - The bank ignores reports for an inactive station. The host sets a station up only while no request
       names it, which the engine cannot enforce, so it is a host rule in the integration notes.
     - ``setup_mid_traffic``, message model
   * - M3
     - Found by the message model. A block ack waiting in the bank buffer is passed by a set-up of its own
       station and then merges into the new window, marking an unsent SN as acked.
     - serious
     - Applying a set-up marks that station's buffered block acks stale, and they are dropped with a
       ``drop`` pulse.
     - message model, ``held_intake``
   * - M4
     - Found by the message model. ``su_ack`` for a deactivation came before its RELEASE reached the
       repacker, so the station's next set-up could be served from the old queue.
     - serious
     - The bank acknowledges a deactivation only after its RELEASE has left on ``fc``, and the repacker
       starts no user for a station whose RELEASE waits in an intake buffer.
     - ``station_release``, message model, ``release_during_service``
   * - M5
     - Found by the message model. A RELEASE waiting behind a run beat that needs a free queue deadlocks
       every request for that station.
     - serious
     - A RELEASE passes held run beats in its intake buffer, and a passed run of its own station is
       discarded.
     - ``station_release``, message model, ``held_intake``
   * - M6
     - Found by the message model. A set-up of a station that is still active sends no RELEASE, so old
       runs are offered in the new life.
     - moderate
     - Host rule: a station is deactivated before it is set up again.
     - message model
   * - P1
     - Found by the pipeline model. Without the A3 to A2 bypass the window start moves back (R2).
     - serious
     - The bypass, as R2.
     - pipeline model, ``ahead_then_ba``, ``window_edges``
   * - B1
     - Found by the bench. One bank alone sends two run beats per credit round trip, a pair every 6
       cycles, because a run beat needs two of the intake buffer's three credits. Measured at the ports
       with ``FAIL_LANES`` 4 (port probe on the RTL of commit 1201e0c, ``runs/bench.rst``): 1,333 runs
       per 1000 cycles with full beats, and block acks with one run beat taken at 331 per 1000 cycles,
       with two at 167, where the requirements ask for four failed copies a cycle and 500 block acks
       per 1000 cycles in each bank. Only block acks that fail no copy keep 500. The bench's
       ``bank0_extract_per_kcycle`` reads 888 from two probes 9 cycles apart into one run train. Four
       banks together reach 4000 runs per 1000 cycles.
     - moderate
     - Open, a listed miss. The intake figure is measured with all four banks holding failures. A deeper
       intake buffer per bank would cost about 280 flops per bank of depth.
     - ``queue_intake``, ``bank0_extract_per_kcycle``, port probe
   * - B2
     - Found by the bench. A budget stop costs about 3.75 cycles per user when the user has more candidates
       than a slot holds (571 descriptors per 1000 cycles), where one cycle was planned.
     - moderate
     - Open. Users that end by running out of copies are not affected.
     - ``descriptors_budget_per_kcycle``
   * - B3
     - Found by the bench. A bank starts a block ack while its extractor is held for want of a repacker
       credit, where the specification said it waits. The outcome is inside the order-free rule.
     - minor
     - The specification now states the rule that the bank follows (Choosing the next operation). Since
       B6, a held extractor no longer holds back a deactivation.
     - ``late_block_ack``
   * - B4
     - Found by the bench. Isolated one-copy retries stream at 376 descriptors per 1000 cycles, because
       every one needs its own report and the bank takes one operation per two cycles.
     - minor
     - Open. No rate is specified for this case.
     - ``sustained_workload`` (its one-copy retry line)
   * - D2
     - The enqueue check and the table write sat in one cycle behind the word's trip across the die
       (-115 ps at placement), and the descriptor decision waited for the table read (-401 ps).
     - decision
     - The enqueue word is checked at the pins against a count of the words passed and written at the
       second edge after its acceptance, one cycle later than before. ``gft_head`` follows. The
       descriptor budget is kept as bytes left, and the read data meets only an 11-bit subtract.
     - ``queues``, ``sustained_workload`` (figures unchanged). No run checks the added enqueue cycle
       on its own.
   * - L1
     - Found in layout (run repacker-5). Behind each of the repacker's 119 clock gates the tree adds two
       buffer levels, so the intake registers are clocked 42 ps before the mean at SS and 18 ps after it
       at FF. Their inputs, inside the 250 ps input budget, then need hold buffers at FF that break
       setup at SS (-130 ps after the tree).
     - serious
     - Partly fixed (2188a55): the intake head and spare entries are on the ungated clock with a load
       enable. Run repacker-6 then routed globally with no overflow, but hold repair still put 3,342
       buffers in, about 1,060 of them in front of the intake entries, and setup after the tree is
       -97 ps. The rest of the cause is row L2.
     - runs repacker-5 and repacker-6 (``runs/route.rst``)
   * - L2
     - Found in layout (run repacker-6). Partition inputs are constrained with a minimum input delay
       of 0 against the mean clock arrival, as if the top could change an input at the very edge. With
       8 ps of hold uncertainty and a tree that spreads 75 ps (repacker) or 32 ps (bank), every input
       register clocked after the mean needs hold buffers at FF, and each costs about 55 ps at SS
       inside the 250 ps input budget.
     - serious
     - Fixed in this pass: each partition input gets a minimum delay of 50 ps that the top guarantees
       (its driving register's clock-to-output and wire), and the top's own hold repair meets the hold
       arcs of the partitions' timing views (Specification, Port budgets between levels). After the
       tree the repacker needed 1,066 hold buffers, not 3,342, and its setup went from -97.1 to
       -33.7 ps (run repacker-7); the bank needed 611 (run bank-9). Whether the top meets the 50 ps
       is read in its own hold timing and in flat timing.
     - runs repacker-6, repacker-7 and bank-9 (``runs/route.rst``)

   * - L3
     - Found by reading the netlists against the specification (Clock tree): the clock gate wrapper
       instantiates the RVT gate ``ICGx1_ASAP7_75t_R``, while the specification makes clock buffers and
       gates LVT, and the flow keeps every ``ICG*`` cell out of repair. The gated branches therefore
       scale with the corner unlike the LVT buffers around them, which is consistent with the intake
       registers of row L1 arriving early at SS and late at FF; this has not been measured apart.
     - moderate
     - Fixed in this pass: the wrapper instantiates ``ICGx1_ASAP7_75t_L``; synthesis knows the LVT
       sequential cells for it and still maps with RVT ones. The bench passes with it. Both partitions
       and the top were rebuilt (runs bank-9, repacker-7, top-4).
     - runs bank-9, repacker-7 (``runs/route.rst``); bench ``signoff run --only bench``
   * - L4
     - Found in layout (trial top, run top-3). With the scan enable given 40% of the period as its
       input budget in the flow mode, repair at global route chased scan-enable paths to 3,600 scan
       flops (-837 ps in the flow mode) that sign-off never times at this period, since it holds
       scan_en constant in ``func`` and times ``shift`` at 10 ns.
     - minor
     - Fixed: in the flow mode the top's scan_en gets the whole period, as the partitions' does. The
       trial top was placed again from global placement.
     - run top-3 (``runs/route.rst``)
   * - L5
     - Found by the scan shift simulation on the bank's tree-stage netlist (run bank-9). The scan
       enable tree named each buffer like its output net, and a Verilog module has one scope for
       both, so the written netlist did not compile (``'scan_enable_0_0' has already been declared``).
     - serious
     - Fixed: the buffers are named ``scan_enable_buf_*`` (flow/scan.tcl). The netlist written after
       the scan stage has no name that is both an instance and a net or port.
     - ``scripts/scan_shift.sh`` on run bank-9's tree-stage netlist (``runs/checks.rst``)
   * - L6
     - Found the same way, once the netlist compiled: every chain came out random. Synthesis drives
       each tied-low ``scan_out`` through a tie cell and a buffer; stitching moved the port to the
       chain's last flop but left the buffer, whose net kept the port's name, and ``write_verilog``
       then gave the port a second driver (the buffer beside ``assign scan_out[0] = ...``).
     - serious
     - Fixed: a net left with no load loses its tie cells and the buffers or inverters between them
       and the port, in turn (flow/scan.tcl). The chains of the bank's tree-stage netlist then shift
       256 bits each, and a copy with chain 0's input cut fails.
     - ``scripts/scan_shift.sh`` on run bank-9's tree-stage netlist (``runs/checks.rst``)
   * - L7
     - Found by sign-off on the routed repacker (run repacker-7): equivalence reports the clock pins
       of ``u_queue0`` and ``u_queue1`` different from the synthesized netlist, and the workload
       on the final netlist loses station 7's retries. The tree stage hangs each memory clock pin on
       a buffer fed from the nearest register leaf of the same clock port, and for these two
       memories that leaf was behind a clock gate, so the queues were written only in the cycles
       when that gate was on.
     - critical
     - Fixed in the flow for the next build: a memory is hung only on a leaf whose buffers lead back
       to the memory's own clock net (flow/cts.tcl, and the same in the top's tree script). The
       routed repacker of this pass keeps the fault; its netlist is not used for hand-off.
     - run repacker-7 sign-off (equiv, power); run repacker-9 sign-off
   * - L8
     - Found by sign-off on the top (run top-4): the descriptor stage's registers were clocked up to
       582 ps against a mean of 448 ps, two of its clock pins saw 365 ps of slew at TT, and repacker
       outputs into them missed hold by 33 ps at FF. The tree builder had moved every branch point
       that fell on ``u_repacker`` to the partition's west edge together with the branch below it,
       and the top's registers were padded to a partition latency taken from an old bank tree.
     - serious
     - Fixed in the top's tree script: no obstruction handling in the tree builder (legalization moves
       a buffer off a partition alone), and the padding aims at the partitions' mean sink latency as
       their slow timing views give it. On top-4's placement the top's sinks then spread 80 ps instead
       of 156 ps and the worst clock-pin slew at TT fell from 326 to 56 ps.
     - tree stage on top-4's placement (``runs/route.rst``). Not effective after routing: in run top-5
       the branch nets that the tree builder now runs across ``u_repacker`` were routed round it,
       and the descriptor stage was again clocked late (-190 ps of hold at global route). Replaced
       by row L13.
   * - L9
     - Found by sign-off's static IR check on the bank (run bank-9): 1.41% on VDD and 1.24% on VSS at
       ``u_wstate`` against the partition's 0.8%, every other cell under 0.5%. The register file is
       8.4 um wide and met one or two core M5 straps of each rail, so its current came down through
       one or two columns of V4 cuts.
     - serious
     - Fixed in the power grid: a memory narrower than two core strap pitches gets its own M5 straps at
       1.08 um (eight of each rail over ``u_wstate``, 144 V4 cuts a rail). The repacker's queue
       memories (8.9 um) get the same. In run bank-11 the bank reads 0.43% on VDD, but 0.88% on VSS
       at the clock buffer beside the register file, which is still open; the repacker reads 0.20%
       and 0.23%.
     - runs bank-11 and repacker-9 sign-off (ir)
   * - L10
     - Found on the top's tree stage: the repair of long clock nets took eight SLVT repeaters, against
       the specification's LVT clock cells.
     - minor
     - Fixed: only LVT cells are offered to the clock tree builder in the top's tree script. The SLVT
       share script now also holds every clock tree cell to LVT, and fails on that tree stage.
     - ``scripts/vt_share.tcl`` (``runs/checks.rst``); the next top build
   * - L11
     - Found by sign-off on the bank (run bank-11): its only setup misses at SS were the enables of
       the block-ack buffer's two entry clock gates (-50.6 ps from ``ba_valid``). The tree clocks a
       gate near its root, at about 60 ps, while the 250 ps input budget counts from the mean sink
       arrival of about 250 ps, so an input that enables a gate in its cycle of arrival loses about
       190 ps.
     - serious
     - Fixed in the RTL: both entries of each input buffer are on the ungated clock with a load
       enable, as the intake entries of row L1. The gates had been chosen because the valid's fan-out
       could not be buffered inside the budget; the flow now buffers every input pin, and
       ``su_valid``, the load enable of the set-up word, meets its budget that way. Synthesis gives
       39,920 cells, 1,973 more than with the gates. The routed bank of run bank-11 keeps the gates.
     - bench, coverage and mutants of the bank and the top's bench; the next bank build
   * - L12
     - Found at placement of the bank with the RTL of row L11 (run bank-12): ``ba_valid`` now reached
       the load enables of all 558 entry registers of the block-ack buffer through a fan-out tree
       inside its 250 ps input budget, and 1,893 endpoints missed after the placement repair
       (-62 ps at the entries, -40.7 ns in all, with the clock still ideal).
     - serious
     - Fixed in the RTL: the entry at the write pointer loads the input word in every cycle in which
       it is empty, so its enable comes from the buffer's own registers and ``in_valid`` only sets the
       entry full. An empty entry's word is never used, and a word sent without a credit no longer
       overwrites a waiting one. In run bank-13 synthesis gives 39,487 cells, placement misses by
       9.4 ns in all (the outputs and input wires that the tree and route repairs mend), and global
       route by -17.9 ps (-0.05 ns in all).
     - bank bench, coverage and mutants (29 of 30, control 18 of 20 as before); run bank-13
   * - L13
     - Found at global route of run top-5 (row L8): ``u_repacker`` stands across most of the die's
       height and no horizontal layer of the top runs over a partition, so every branch of the tree
       between the top's sinks west and east of it was routed round it, about 100 ps a level at FF.
       The tree zig-zagged across it three times to reach the descriptor stage (532 ps at FF), and
       repacker outputs into those registers missed hold by 190 ps. The ring domain's synchronizer
       had its first stage beside the ``ring_rst_n`` pin, 370 um from its second stage and from the
       ring registers north of the repacker.
     - serious
     - Fixed in the top's tree script: the 1,577 sinks east of the repacker get a tree of their own
       below a buffer in the east strip, fed by a trunk of repeaters through the channels round the
       repacker's south end, and balanced against the rest of the top's tree at its root. The
       ring_clk tree's root is fed by a trunk up the bank channel and the repacker's west channel,
       and both synchronizer stages are moved to the ring registers before the tree is built. On
       early partition views (run top-5b) global route before repair gives the top's clk
       sinks 235 to 302 ps at FF (mean 263) and 437 to 544 ps at SS, ring_clk 311 to 318 ps at SS,
       and after the repair -68.7 ps of setup and +10.1 ps of hold.
     - run top-5b, on early views of bank-11 and repacker-9, and run top-6 sign-off: clock port skew
       and clock slew pass, flat insertion 521.3 ps at SS (``runs/route.rst``)
   * - L14
     - Found by the detailed route of the bank (run bank-13): 528 violations left, all in the band of
       the ``fc_data`` pins. The pin placer packed each pin group at its minimum distance of two
       tracks, so the bank's 545 pins took 70 um of its 128 um edge and the 138 ``fc_data`` outputs
       13 um, with their registers moved to the pins; bins of 5 um there held about 1,000 pins at
       84 to 105% of the area.
     - serious
     - Fixed in the bank's floorplan: every port gets a stretch of its own, an equal share of the
       edge, in its group's order. The pins then run from 3.2 to 129.4 um and ``fc_data`` takes
       31.6 um. In the trial build of this floorplan, placement and global route read -26.7 and
       -6.7 ps (bank-13: -75.9 and -17.9 ps). Not routed in this pass; bank-13, routed with the
       packed pins, is the bank of record.
     - floorplan and global route of the trial bank-14 (``runs/route.rst``); the next bank build
   * - L15
     - Found by the detailed route of the repacker (run repacker-9): 31 violations, 3 shorts and an
       LVS short, all in the band of the 888 link pins on the west edge. As in the bank (row L14),
       the pin placer packed each group at its minimum distance, within a 60 um span.
     - serious
     - Fixed in the repacker's floorplan: every link port gets a stretch of its own, an equal share of
       a 110 um span centred on the spine, and the top fans the spine's buses out in the channel west
       of the repacker.
     - run repacker-10 (``runs/route.rst``)
   * - L16
     - Found while planning the late change: the specification promises room beside
       ``mre_bank_align`` for an ECO, and no flow script left any. Flat synthesis also spread the
       module's logic into its neighbours, so an ECO could not find the nets it changes.
     - moderate
     - The bank's synthesis keeps ``mre_bank_align`` whole (its 4,361 cells keep the instance name
       ``u_merge.u_align`` and its ports survive as nets), and the bank floorplan holds a 24 x 14 um
       box in the channel below the window register file to half density.
     - run bank-15; the ECO stage of the late change
   * - L17
     - Found in flat timing of run top-6: the top's own sinks spread over 79 ps at SS, and the
       earliest leaves were clocked well before the mean arrival that port budgets count from.
     - moderate
     - Fixed in the top's tree script: after the root balance, each leaf whose sinks arrive more than
       15 ps before the mean of the top's sinks gets a padding buffer ahead of them, a round at a
       time. On top-6's placement the spread fell from 79 to 63 ps, and in the tree stages of top-7a
       and top-7 to 37.9 and 40.9 ps.
     - tree stages of runs top-7a and top-7 (``runs/route.rst``); flat skew not yet run
   * - L18
     - Found in sign-off's IR map of run top-6: 19.6 mV on VSS at each bank's centre against 5 to
       7 mV on the spine beside it (2.79% against the top's 2.2%). The partition's current enters
       the top grid on its M6 pins and ran up to 6 um along a 0.288 um pin to the nearest M7 strap,
       which stood every 10.8 um.
     - serious
     - Partly fixed in the top grid: M7 straps every 5.4 um for each rail. An own probe of top-7 with
       top-6's powers reads 16.6 mV (2.37%) at ``u_bank2``, whose centre lies midway between two
       straps. The tool feeds each partition at its centre in x on each M6 pin, not along the pin.
     - own IR probe on top-7 (``runs/route.rst``); top-7's sign-off not yet run
   * - L19
     - Found in flat timing of run top-6: hold into ``u_repacker`` read -8.4 ps at FF, where the top's
       own sign-off, through the repacker's timing view, read -1.0 ps.
     - moderate
     - The top repairs hold with 20 ps in hand at every stage (10 ps before).
     - runs top-7a and top-7 (hold +15.2 and +20.0 ps at global route); flat hold not yet run
   * - L20
     - Found in sign-off of runs bank-13 and repacker-9: the flow met its port budgets on estimates and
       missed them after extraction (bank inputs -19.2 ps, outputs -23.5 ps; repacker inputs
       -53.9 ps, outputs -43.2 ps), and 551 and 14 pins broke Liberty's slew limit.
     - moderate
     - The partitions' flow mode repairs against port budgets 20 ps tighter and to a slew of 250 ps,
       as the top does; sign-off keeps the budgets and Liberty's limit. The repacker's intake entries
       no longer take ``fc_valid`` as their load enable (RTL, commit 0a043d9).
     - runs bank-15 and repacker-10 sign-off
   * - L21
     - Found in the detailed route of run bank-15: 121 violations, 17 shorts and 11 LVS shorts, all at
       (7 to 20, 2 to 18) um in front of the block-ack input pins, where the placer had packed the 290
       entry registers and their input muxes at 67 to 72% density.
     - serious
     - A band 16 um deep in front of the block-ack pins is held to half density (soft blockage). The
       flow's 20 ps input margin stays: at global route the bank read -10.2 ps with it and -15.9 ps in
       the trial bank-16a without it.
     - run bank-16: pin corner bins at 43 to 52% density after placement (bank-15: 67 to 72%),
       detailed route with no violation, sign-off setup +5.5 ps and no routing or LVS short
   * - L22
     - Found in the detailed route of run top-7: 33 violations and 16 shorts at the repacker's east
       edge, where the top's own M5 and M6 straps ran up to the repacker's M6 link pins.
     - serious
     - The partition grid has a halo, so the top's own straps end 1.08 um or more short of every
       partition. The M7 straps and their vias down to the partitions' M6 pins are unchanged.
     - run top-8: detailed route with no violation, sign-off routing and LVS pass
   * - L23
     - Found in sign-off of run top-6 (2.31% VDD, 2.79% VSS against 2.2%) and an IR probe of top-7:
       halving the M8 and M9 resistance took the worst VSS drop from 16.6 to 12.0 mV, so the mesh,
       not the vias to the partitions, was most of the top's drop.
     - serious
     - M8 and M9 carry a strap every 5 um a rail, 1.4 um wide (the deck allows 2 um at most), and each
       bump pad lands on every strap of its rail under it, three for a VSS pad and two for a VDD pad.
     - run top-8, power and IR with bank-16's views and power: 0.97% VDD at ``u_bank0`` and 1.45%
       VSS at ``u_bank2`` (top-6: 2.31% and 2.79%)
   * - L24
     - Found in the trial bank-16a: the global route stage's repair put two wire buffers over a memory,
       beyond the legalizer's default reach of about 27 um, and the stage stopped (DPL-0036).
     - moderate
     - Legalization in the route stage reaches 100 um at every level, as it already did at the top.
     - run bank-16 (its route stage passed)
   * - L25
     - Found in sign-off of run bank-16: 45 pins over the slew limit at SS (worst 0.3295 ns), all on
       one net on which a BUFx24 drives 146 gates of the block-ack entries. Neither Liberty nor the
       SDC limits fanout, so the flow's repair never split the net.
     - moderate
     - Mended on the routed bank by the ECO stage, whose detailed route runs anyway: a frozen net
       with more than 128 loads keeps its driver for one group of at most 40 loads, and each other
       group gets a BUFx12f driven from the driver's own input, on the load nearest the group's
       centroid (3 buffers on bank-16). Since the twelfth pass the bank's own route mend splits the
       net in the same way (``flow/mend.tcl``, bank only), so that the late change starts from a
       bank that passes; the ECO stage's split then finds no such net.
     - ECO stage on bank-16 (run bank-eco-3, ``runs/eco.rst``); bank-17: 3 buffers, sign-off
       electrical clean, SIGNOFF PASS (``runs/route.rst``, Twelfth pass)
   * - L26
     - Found in the ECO trial bank-eco-2 on bank-15: the detailed route of the patched database
       stopped in its last pass on DRT-1231, no access point at ``u_ba_buffer.entry[150]_reg/D``, a
       register that the ECO does not touch.
     - moderate
     - The ECO's route stage runs the route once more when the first stops on DRT-1231, after
       ``eco/flow/unroute.tcl`` has taken the wires off every net on the cells that the log names.
       The route mend of row L28 does the same from its own input (``lane_valid[3]_reg/SI`` in
       bank-eco-4).
     - run bank-eco-3 (``runs/eco.rst``), bank-eco-4 (``runs/route.rst``, Ninth pass)
   * - L27
     - Found in the top's route stage on bank-16's views (run top-9, three times): a segmentation
       fault in ``repair_timing``, in the global router's incremental pin access update
       (``drt::FlexGCWorker::Impl::initDesign`` under ``FlexPA::updateDirtyInsts``, called from
       ``Resizer::journalRestore``).
     - moderate
     - The route stage computes pin access ahead of the global route at the partitions only; at the
       top the global router then keeps no pin access to update. The detailed route computes its own.
     - run top-9 (``runs/route.rst``)
   * - L28
     - Found in sign-off of every level (bank-16, bank-eco-3, repacker-10, top-9): V1 corner
       spacings (V1.S.2). Read in the layout, each is a routed VIA12 on a pin whose cut lies 18 nm,
       edges in line, from a V1 inside the cell's own layout (the scan-enable pin of an SDFHx4, once
       the clock pin of an ICGx1); the technology LEF gives V1 one spacing of 18 nm, so the router
       cannot see the 23 nm corner rule. ``flow/v1_space.py`` finds 16 such cuts in bank-16 and in
       bank-eco-3, 4 in repacker-10 and 1 in top-9; top-9's 30 markers are 26 of the banks' sites,
       3 of the repacker's and the top's own.
     - moderate
     - A route mend stage (``flow/mend.tcl``) after the swap takes the wires off each site's net and
       the nets around it, obstructs V1 over every cut of every cell on those nets, grown by 5 nm,
       routes again and removes the obstructions. It runs in the bank's ECO, and at the repacker
       and the top (``MEND_LEVELS``) since the eleventh pass; at the repacker only the nets that a
       site names are routed again, since its first two trials, which also took the nets around
       each site, still had 26 route violations after 75 minutes, and 1,316 after a first pass.
       Until the twelfth pass the bank of record (bank-16), the ECO's frozen start, kept its site;
       the bank runs the mend since (bank-17).
     - bank-eco-4: 16 sites mended, route clean, no site left (``runs/route.rst``, Ninth pass);
       top-9m (top-9 with the mend): sign-off OPEN with 29 markers, all inside the partitions,
       setup +12.8 ps and hold +3.3 ps (Tenth pass); repacker-11: 4 sites and the two shorts
       mended, route clean in six passes, no site left, SIGNOFF PASS (Eleventh pass); bank-17:
       16 sites mended, route clean in six passes, no site left, SIGNOFF PASS (Twelfth pass)
   * - L29
     - Found in flat timing of top-9 with bank-16 and repacker-10: the skew of ``clk`` at SS is
       103.6 ps against 100 ps (top-8: 89.2 ps), from the top's earliest sinks (``setup_valid[2]_reg``,
       424.1 ps) to the repacker's latest (527.7 ps). Read in top-9: the group buffers of the
       partition branch hang on the trunk's end, so the west banks' pins were clocked at 218 ps, the
       east banks' at 260 and the repacker's at 276 (extracted), and extraction took 23.9 ps off the
       top's own sinks against 10.4 ps off the partition pins, which the tree stage balanced on
       placement estimates.
     - moderate
     - Open. A tree that padded each partition pin group up to the latest group (2 pads on top-9's
       placement: pins 211.1 to 255.8 ps became 242.7 to 263.9 ps, estimated) and compared the
       top's own sinks with the partitions' less 13.5 ps was tried in three builds of the top
       (top-10a to top-10c). In the one with top-9's repair settings (top-10c) the global route
       stage's repair ended at -99.6 ps on the scan enable's 1 ns path to the ring reset
       synchronizer and the incremental global route in congestion (GRT-0116); the cause was not
       read further. A fourth trial (top-11a) padded the top's register tree until its estimated
       sinks led the partitions' by 20 ps, since flat timing read them 34 ps ahead where the tree
       stage had estimated 4: its global route stage ended at -108.1 ps and -22.18 ns TNS (top-9:
       -41.4 ps, -0.68 ns) on the same scan-enable path and 317 others. The tree script is back at
       top-9's.
     - trials top-10c (``runs/route.rst``, Ninth pass) and top-11a (Eleventh pass); listed as
       ``flat_timing`` in ``signoff/pending``
   * - L30
     - Found in sign-off of top-9: 3 pins over the slew limit (worst 0.441 ns), each at the end of a
       long top wire (about 95 to 160 um), which the route stage repaired on global-route estimates.
     - moderate
     - Fixed in the route mend. Two trials of splitting long wires in the top's repair failed: 80 um
       at placement and global route (1,651 and 815 buffers) left the scan enable's 1 ns path to the
       ring reset synchronizer at -374.6 ps after repair (top-9: -50.3 ps there), and 150 um at
       global route only ended in global-route congestion (GRT-0116) with that path at -101.9 ps.
       The route mend buffers, at the top, each net whose load pins come out of extraction over
       300 ps: one buffer halfway along the net's own route, read as the shortest path through its
       global route guides from the driver to the farthest such load, moved off a partition's edge
       where the route runs along it; it drives every load beyond that point, a partition's pins
       excepted. It is legalised with every other cell locked, and both nets are routed again with
       the incremental global route. (On top-11 the site was the guide centre whose distances to
       driver and loads were most nearly equal, which put net5020's buffer beyond its driver, and
       the buffer took only the loads over the limit, which left net5085's other far loads on the
       long net.)
     - trials top-10a and top-10b, both with the tree of row L29 (``runs/route.rst``, Ninth pass);
       top-11c (buffers at the midpoint: 6 shorts into ``u_repacker``) and top-11's first mend
       (8 pins over, worst 0.521 ns, from buffers legalised beside the repacker); top-11 with the
       buffers on the nets' routes: 8 pins over, worst 0.433 ns, and one routing marker beside
       ``u_repacker``, both listed (Eleventh pass); top-12, the buffers halfway along the
       routes: electrical and routing pass at sign-off, setup +16.3 ps, hold +5.5 ps (Twelfth pass)
   * - L31
     - Found in repacker-10's extracted timing: the 19 rq_data outputs that miss the flow's budget
       (sign-off: -7.3 ps at ``rq_data[79]``, 2 of 228) each run from a register beside the west pins
       through an inverter and the port's buffer, and the placer left the inverter 4 to 23 um from
       both, in the full band of the link pins (``rq_data[79]``: register at y = 105.8 um, buffer
       at 108.3, inverter at 129.9).
     - moderate
     - The route mend moves each inverter or buffer of such a path, other than the port's buffer, to
       the midpoint of the cells before and after it, legalises it with every other cell locked,
       and routes its nets again (``flow/mend.tcl``, repacker only).
     - repacker-11: 19 inverters moved, the outputs 20.4 ps better in the flow's view, sign-off
       setup +5.4 ps, SIGNOFF PASS (``runs/route.rst``, Eleventh pass)
   * - L32
     - Found in the global route stage of the top rebuilt on repacker-11's views (top-11b): the
       repair ended at -93.7 ps with 301 failing endpoints and the incremental global route in
       congestion (GRT-0116). The worst path, as after every such stage from top-9 on (top-10a to
       top-10c, top-11a), was ``scan_en`` to the ring reset synchronizer's SE pin: the flow mode
       times ``scan_en`` against ``clk``, and its fan-out to the ring domain's 190 scan flops fell
       under the 1000 ps bound that the SDC sets for the ring word's crossing.
     - serious
     - In the flow mode only, setup from ``scan_en`` to ``ring_clk`` is cut and hold kept:
       sign-off holds ``scan_en`` constant in both modes, and chain 7 shifts on ``ring_clk`` with
       ``scan_en`` settled. Each top stage's stamp also hashes the partitions' views now, which
       the timing-driven stages read (before, only the floorplan's did).
     - top-11: global route stage's repair +6.5 ps, -12.2 ps after the incremental global route,
       no congestion (``runs/route.rst``, Eleventh pass)
   * - L33
     - Found in the constraints. The shift mode held ``scan_en`` at 1 by case analysis on the port.
       The clock gate's Liberty gives its CLK to GCLK arcs under the condition ENA + !ENA SE, so with
       SE constant OpenSTA passed no rising edge, and the 3,555 gated flop bits of the repacker had
       no clock and no check in shift, at the repacker, the top and flat.
     - serious
     - In shift the case goes on the SE pins of the scan flops, and ``scan_en`` keeps its port
       budget, so the gates pass the clock. The flat timing script counts the scan flops that see a
       clock in each mode and fails on any without one.
     - three-flop probe in OpenSTA (FF Liberty): "No paths found" into and out of the gated flop with
       the case on the port, +22.31 ps with the case on the SE pins; sign-off in shift of bank-19,
       repacker-14 and top-15, and flat timing in shift with 28,127 of 28,127 scan flops clocked
       (``runs/route.rst``, Thirteenth and Fourteenth passes); the flat count seen to fail with the
       case back on the port (``runs/checks.rst``)
   * - L34
     - Found in sign-off of the bank laid out on the repaired RTL (bank-18). The tree places each
       memory clock buffer at its macro pin, and both BUFx12 of the window register file were
       legalized at the end of a row stub 4.5 um past the last M5 strap. VSS dropped 0.823% there,
       against 0.8% in a partition.
     - minor
     - The bank's tree script moves each memory clock buffer onto the nearest ground strap outside
       every macro halo after the tree is built, then legalizes and repairs hold again.
     - ``signoff run signoff/mre_bank.toml``, check ``ir`` (``runs/route.rst``, Thirteenth pass)
   * - L35
     - Found by timing the repacker's tree-stage database in ``shift`` after row L33. The blanket shift
       budget gives ``scan_en`` 250 ps of the 10 ns period inside a partition, but the flow builds its
       tree with the whole period, and it reaches the 111 clock gates' SE pins about 400 ps late
       (-401.3 ps at ``u_generator.u_handoff_gate``).
     - serious
     - Fixed in the constraints: in ``shift`` the repacker's ``scan_en`` has 30% of the period
       inside the partition (input delay 7.0 ns), since the top's own budget gives the SoC 40% before
       its port and its wire to the partitions 30%; the other inputs keep 9.75 ns. The bank has no
       clock gate.
     - repacker-12 tree-stage probe (``runs/route.rst``, Thirteenth pass); the repacker's sign-off
       in ``shift`` (``runs/route.rst``, Fourteenth pass)
   * - R14
     - Station bits [7:6] selected the bank, so an access point with thirty stations (IDs 1 to 30)
       had all of them in bank 0. The engine then merged 500 block acks per 1000 cycles, where the
       ingest takes 1000, and took one bank's 888 runs per 1000 cycles into the queues instead of
       4000.
     - serious
     - Bits [1:0] select the bank and bits [7:2] are the index inside it, in the top and the
       repacker. The bank is unchanged.
     - ``low_station_ids``: on stations 1 to 30, 1000 block acks and 4000 runs per 1000 cycles,
       printed beside the locked figures
   * - R14.1
     - The reference model and the bench took the bank as ``s >> 6`` and chose stations as 64b + x.
       In ``window`` stations 60, 124, 188 and 252 then all fall in bank 0, the bench waits for 15
       beats in each of four banks, and the model expects 60 runs for a user that has about 24.
     - serious
     - The model and the bench take the bank as s mod 4 and choose stations as 4k + b.
     - ``window``, ``dense_runs``
   * - R14.2
     - Three figures then measured other banks than they name and still passed:
       ``ba_merges_per_kcycle`` (stations 10, 19, 28 and 37, now in four banks), the first-copy gap
       in every bank (7, 71, 135 and 199, all in bank 3) and ``bankN_extract_per_kcycle`` (37, 101,
       165 and 229, all in bank 1).
     - moderate
     - Stations chosen by s mod 4. At the end of the workload, block acks to two stations in turn
       (one a cycle for two banks, one every two cycles for one) show that the first-copy stations
       lie in four banks and that each extraction and merge station shares the bank of its
       first-copy station. The one-bank merge figure fails above 520.
     - ``sustained_workload``, ``low_station_ids`` (13 station pairs each)
   * - R14.3
     - Hazard cases passed without reaching their hazard: ``held_intake`` (station 56 no longer in
       the held bank, so the stale drop was not exercised), ``late_block_ack``,
       ``report_pressure``, ``report_room``, ``all_queues_bound`` and ``reply_reuse``.
     - moderate
     - Stations re-chosen so that each case's bank relationships hold. Each case counts the event
       that shows its hazard and fails when the count stays at zero. Each fails on a mutant of the
       logic it targets: no stale mark (``held_intake``), block acks started without job room
       (``late_block_ack``), requests held with the block acks (``all_queues_bound``), a reply
       held past its cycle (``reply_reuse``), run room kept to the last slot of the report stream
       (``report_pressure``) and candidates offered without run room (``report_room``).
     - those cases
   * - R14.4
     - The specification and the interface still gave bits [7:6] as the bank in ``ba_data`` and
       ``fc_data``, which is how R14.1 would arise again.
     - moderate
     - The specification, the interface and the plan were updated with the RTL.
     - reading the documents against the RTL
   * - R15
     - Older than R14. With queues bound to stations 0 to 28 (step 4, bank 0) and 1 to 29 (bank 1),
       station 32 fails five runs and its two beats fill bank 0's intake buffer. The deactivation
       of station 0 then needs a credit for its RELEASE, ``SETUP_GO`` is never answered, and the
       ring refuses every other word, so station 1 cannot be deactivated either. Only a request
       for a bound station ends the wait. The message model, with a window of 2 and an intake of
       2, accepted a deactivation held behind the full intake buffer as an end state.
     - serious
     - The intake buffer has three entries and returns three credits. A bank sends a run beat only
       with two credits held and a RELEASE with one, and a RELEASE in the back entry passes the
       waiting runs.
     - ``release_behind_runs`` (each ``SETUP_GO`` within 1500 cycles, and the waiting station's
       user between the two), which fails when a RELEASE needs two credits or the back entry is
       never offered; message model with an intake of 3 and switch ``RELEASE_ENTRY``
   * - B5
     - Found by the bench. As R15, but station 32 fails nine runs, so its third beat waits in the
       bank for two credits, and the host deactivates station 32 itself. Its RELEASE must follow
       that beat, so it waits for a run credit after all. ``SETUP_GO`` is not answered within the
       bench's ring time-out of 4000 cycles, the ring answers later words as busy, and the
       response comes only after a request for a bound station has freed a queue.
     - serious
     - Replaced by the fix of B6, which drops every run of the station still in the extractor when
       the deactivation is written.
     - ``release_of_waiting_station``, message model
   * - B6
     - Found at the ports. Station a of bank b holds a beat in the extractor for want of credit, and a
       block ack of station c of the same bank has started, directly behind a's or after the hold.
       The deactivation of c then sends no RELEASE and no ``su_ack`` until the repacker takes a's
       runs, because the RELEASE waited for every job of its station in the extractor and the drop
       of B5 reached only the beat in the encode stage. At the top the ``SETUP_GO`` answer did not
       come in 20,000 cycles, and the ring refused every later word as busy.
     - serious
     - The deactivation marks every job of its station in the extractor (the two queued jobs, the job
       in selection and the beat in the encode stage) as dropped, and the RELEASE waits for no job.
       It leaves with the one credit that run beats leave free.
     - ``release_behind_held_beat`` in run ``queues`` (c's block ack at cycle 2 and at cycle 60 behind
       a's, and the top-level form with 16 bound queues): each ``SETUP_GO`` answered within 1,500
       cycles, a gets all 64 retries, c none; fails on the RTL before the fix
   * - B7
     - Found at the ports. Runs that fall behind the window start are discarded when a user starts
       to fill, but the queue head moved only by a sent retry or by the end of a user that the budget
       did not stop. After a budget stop the discarded entries stayed: a later user got 20 of 30
       retries, bound queues were never freed, and once the window start had moved 2048 further the
       old runs were sent as retries with stale frames.
     - serious
     - A retry record holds the queue position of its own SN, and every end of a user that examined
       the queue commits the oldest record's position, so after a budget stop the head returns to
       the stopped retry, or to the user's limit when the stop fell on a fresh copy.
     - ``behind_runs_at_budget_stop`` in run ``requests`` (41 behind then 30 runs, a stop at the
       first retry, stale runs 2,175 SNs behind, 16 bound queues and a 17th station), and a check in
       every run that a retry's SN lies within 256 below the next fresh SN; fails on the RTL before
       the fix

The one-cycle bypass itself (station compare, 256-bit select and merge) is kept, because the
requirements fix it, and no target of the requirements was changed.
