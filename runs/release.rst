###########
Release 1.0
###########

Release 1.0 is commit 5aa16e3. It is not signed off: the ECO'd bank reads SIGNOFF PASS, and the
bank before the ECO, the repacker, the top and the top on the ECO'd bank read SIGNOFF OPEN, with
every miss listed in ``signoff/pending`` and in the README, each with its best figure, its cause
and the attempts on it (``route.rst``).

Build from a clean checkout
===========================

Commit 5aa16e3 was cloned into an empty folder outside the working copy, with an empty ``build/``
and no locked copy of the limits beside it, and ``make signoff`` ran there once with its defaults
(three steps side by side, four threads, eight for a detailed route), from 17:28:45 to 21:50:58 UTC
on 2026-12-27, 4 hours 22 minutes. Four of the ``--release`` runs below and a sign-off of
top-9m (``route.rst``, Tenth pass) shared the machine with it. Step times: the bank's build 79
minutes to its views, the repacker's 2 hours 29 minutes (its detailed route 99 minutes), the ECO on
the bank with its route mend 63 minutes, the top's build 51 minutes after both partitions, and the
sign-offs 28 minutes (bank), 34 (ECO'd bank), 33 (repacker), 48 (top) and about 47 (top on the
ECO'd bank, beside the top's). The longest chain was the repacker's build, the top's and the
top's sign-offs with the flat timing after them.

Every level came out as its run of record. Compared with the files of bank-16, repacker-10,
bank-eco-4 and top-9 (and top-9 on bank-eco-4) kept in the working build folder, the netlists, the
final DEF, the abstracts and the three Liberty views of each level are equal byte for byte, the SPEF
differs only in its date line, and the GDS of every level, the top on the ECO'd bank included, only
in the time stamps of its library and structure records. Each sign-off's ``record`` check finds its
main figures within 2% of ``signoff.csv``.

.. table:: Steps of the release build (``build/signoff_summary.txt``)

   ========================  ======  ============================================================
   step                      result  last line of its log
   ========================  ======  ============================================================
   build-mre_bank            PASS    (views written)
   build-mre_repacker        PASS    (views written)
   build-mre_top             PASS    (views written)
   signoff-mre_bank          PASS    SIGNOFF OPEN mre_bank: 26 passed; open: drc, electrical
   signoff-mre_repacker      PASS    SIGNOFF OPEN mre_repacker: 24 passed; open: routing, drc,
                                     lvs, slack
   signoff-mre_top           PASS    SIGNOFF OPEN mre_top: 26 passed; open: drc, electrical, levels
   build-mre_bank_eco        PASS    (views written)
   signoff-mre_bank_eco      PASS    SIGNOFF PASS mre_bank_eco: 29 passed
   build-mre_top_eco         PASS    (GDS and SPEF written)
   signoff-mre_top_eco       PASS    SIGNOFF OPEN mre_top_eco: 26 passed; open: frozen, drc,
                                     electrical, levels
   eco-instances             PASS    354 of 48,413, 0.73%, limit 3.0%
   flat-eco-func-slow        FAIL    skew 103.6 ps (limit 100); setup +5.4 ps, hold +24.8 ps,
                                     insertion 527.7 ps pass
   flat-eco-func-fast        PASS    setup +185.3 ps, hold +5.3 ps, insertion 334.4 ps, skew 78.1 ps
   flat-eco-shift-slow       PASS    setup +309.8 ps, hold +24.8 ps
   flat-eco-shift-fast       PASS    setup +543.1 ps, hold +5.3 ps
   vt-share-eco              PASS    SLVT 6.1% of 252,116 cells
   scan-mre_bank_eco         PASS    4 chains
   scan-mre_top_eco          PASS    8 chains
   flat-func-slow            FAIL    skew 103.6 ps (limit 100); setup +5.4 ps, hold +24.8 ps,
                                     insertion 527.7 ps pass
   flat-func-fast            PASS    setup +185.3 ps, hold +6.7 ps, insertion 334.4 ps, skew 78.1 ps
   flat-shift-slow           PASS    (as after the ECO)
   flat-shift-fast           PASS    (as after the ECO, hold +6.7 ps)
   utilization-mre_bank      FAIL    55.0% at the floorplan (target 54% within 1), final 63.4%
   utilization-mre_repacker  PASS    56.4% (target 56% within 1), final 65.6%
   vt-share                  PASS    SLVT 6.1% of 251,012 cells
   scan-mre_bank             PASS    4 chains
   scan-mre_repacker         PASS    4 chains
   scan-mre_top              PASS    8 chains
   xreset                    PASS    500 cycles
   ========================  ======  ============================================================

make ended ``3 of 29 steps failed`` (exit 2): the three listed misses. A sign-off step passes when
``signoff`` exits 0, which SIGNOFF OPEN does; its verdict is in the log line.

The lock check reads N/A in the clone, since no locked copy of the limits lies beside it, so it
compared nothing there; it passes in the working copy (top-9m's sign-off in this pass). ``utilization-mre_bank``
fails as listed (55.0% against 54% within a point) and ``flat-func-slow`` and ``flat-eco-func-slow``
fail as listed (the skew of ``clk`` at SS); every other own step passes.

Compared with the README
========================

Every figure of the README's table and status that these runs measure came out the same: bank
setup +5.5 ps and hold +6.7 ps, 1 V1 marker and 45 slew pins (bank-16); ECO'd bank +5.6 ps and
+5.3 ps, IR 0.44%, 28.9 mW, 354 changed cells (bank-eco-4); repacker outputs -7.3 ps, hold +6.2 ps,
the VDD short, 2 V1 markers, IR 0.23%, 26.2 mW (repacker-10); top setup +12.7 ps, hold +3.4 ps, 30
V1 markers, 3 slew pins, IR 2.15% VSS, 158.8 mW (top-9), and on the ECO'd bank 4 V1 markers and
158.9 mW; the flat, SLVT, scan, reset and utilization figures of the table of own steps above. No
figure differs, so the README's figures stand as the release's, each still naming the run that made
it first.

``make views`` then collected the 40 hand-off files from the release build into its
``build/handoff/``, with their checksums.

Release bars
============

``signoff run signoff/LEVEL.toml --release -j 3`` (``-j 4`` for the top on the ECO'd bank), each
into a folder of its own, on the release build's databases, each started once its level's build
was done:

.. table:: ``signoff run --release``

   ==============  ==========================  =============================================
   level           verdict                     failed checks (each on its row in pending)
   ==============  ==========================  =============================================
   mre_bank        SIGNOFF FAIL, 26 passed     drc (1 V1 marker), electrical (45 slew pins)
   mre_repacker    SIGNOFF FAIL, 24 passed     routing, lvs (the VDD short), drc (2 V1
                                               markers), slack (rq_data -7.3 ps)
   mre_bank_eco    SIGNOFF PASS, 29 passed     none
   mre_top         SIGNOFF FAIL, 26 passed     drc (30 V1 markers), electrical (3 slew
                                               pins), levels (the partitions' runs)
   mre_top_eco     SIGNOFF FAIL, 26 passed     frozen (the ``tool:`` row: "frozen.start is
                                               the final layout itself"), drc (4 V1
                                               markers), electrical (3 slew pins), levels
                                               (the repacker's run)
   ==============  ==========================  =============================================

``--release`` admits no open item, so every level with a row in ``signoff/pending`` fails on those
rows and on nothing else, with the same figures as its sign-off run in the release build; the
ECO'd bank passes. The [frozen] check of the top on the ECO'd bank was tried again in both runs and
stopped with the same message as before, so its ``tool:`` row stands.
