Credit counting and the back-invalidation table, and the new layout
===================================================================

Run 039 (2026-12-26, from 16:13 UTC) repairs two faults of the RTL found after release 1.0, adds a test
of each to the testbench of both revisions, restores three checks, and starts the layout of every
level again. Run 038 (``make signoff`` of ``f973a88``) never finished: the machine was replaced
between sessions and its build folder was lost with it. Its partitions' figures stay in run 037.

Credits taken in the cycle of their pulse
-----------------------------------------

``sf_fe_ingress`` counts the credits that the mesh partner holds and drops a flit sent without one.
It added each ``mesh_req_credit`` and ``mesh_hint_credit`` pulse at the edge that ends the pulse's
cycle, the same edge that registers that cycle's flit in ``req_in_arrived`` and ``hint_in_arrived``.
A flit sent without credit in the cycle of a pulse was therefore judged with the pulse already
counted and taken, and the partner's next flit, sent with the credit of that pulse, found the count
one short and was dropped. On the hint link the uncredited ``CleanEvict`` of one core took effect and
the credited one of the next core was lost; on the request link a legal request was never answered.
The pulse is now registered and added one cycle later (commit ``fa097e8``).

The testbench's mesh partner had the same fault: it counted a pulse as held in the pulse's own cycle,
so on the repaired RTL its random runs lost a request (``not answered after 6000 cycles``). The
partner now holds each credit from the cycle after its pulse. Two directed cases were built for the
old timing and were moved by it: the CleanEvict pair has two hints between, not three, and the third
request lands in slot 4, not 6. The second no longer kills the ``at_least_two`` mutant at the slice
(below), so it does not build the cycle it was written for in every respect.

Back-invalidation table too small for its round trip
----------------------------------------------------

An entry is reserved at issue and freed by the last ``BackInvAck`` at the bank. Besides the round trip
at the pins, it is busy from issue to S3 and for the ``BackInvalidate``'s way out and the
acknowledgement's way in through the registers of the bank, the retiming stages, the result FIFO and
the link registers: about 14 cycles, where the sizing had assumed 3. At one request every four cycles
per bank, 8 entries covered round trips of about 18 cycles. ``BACKINV_DEPTH`` is now 12 in both
revisions (commit ``c60122d``).

Tests
-----

Each repair has a test in the testbench of both revisions (commit ``fb24143``), run on the RTL before
and after the repair (Verilator builds of the bench, revision A and revision B with its patches):

=======================  ============================================  ===========================
Test                     RTL before the repairs                        Repaired RTL
=======================  ============================================  ===========================
``+test=credits``        BENCH FAIL, 8 errors (A and B)                BENCH PASS (A and B)
``+test=backinv_rate``   BENCH FAIL: 747 requests in the fewest 1,000  BENCH PASS: 1,000 (A and B)
                         cycles at a round trip of 29 (A and B)
=======================  ============================================  ===========================

The old RTL's credit run shows both faults of the hint link and the lost request::

    bench: hint kind 1 core 5 sent without a credit at cycle 358, in which the slice returns a credit
    bench: hint link: core 6's flit sent at cycle 359 with the credit returned in cycle 358
    BENCH FAIL cycle 489: bank 0 core 7 tag 1b14a op 0 line 02ac555053: GrantExclusive while cores
      00000020 hold the line
    BENCH FAIL cycle 832: request link: RdShared of core 10 line 02ac5dd85a, sent with a returned
      credit, never answered

Every other run of both benches passes on the repaired RTL with the new partner. The rate test with
other round trips (``+backinv_delay``) on the repaired revision A gives the table's bound as built:

==========================  ====  ====  ====  ====  ====  ====  ====  ====
Round trip at the pins      26    29    32    34    35    36    38    40
Fewest in 1,000 cycles      1000  1000  1000  1000  980   960   920   886
==========================  ====  ====  ====  ====  ====  ====  ====  ====

So an entry is busy for 14 cycles beside the round trip (48 cycles of 12 entries at one request in four
cycles, less 34), and the specification's sizing paragraph now says so.

Layout
------

The repairs change the front end and the bank of both revisions, so every level is laid out again.
``make signoff`` of ``8ed4ff3`` was started from a clean clone with an empty build folder at 19:50 UTC
(``make -k``, so that a level that fails does not stop the others); it spans sessions. Before it, the
build keys were narrowed (commit ``311bafb``): a change of a level's flow folder (``flow/LEVEL/``) or of
the testbench now reruns only the steps that read it, so the tests of this run and later changes to
revision B's flow settings leave the other levels' steps in place.

A preview in a scratch clone of the repaired RTL (the flow of ``48168cc``, the same flow scripts and
thread counts as run 039) ran ahead of it:

=========================  ===========================================  ================================
Step                       Flow figures                                 Note
=========================  ===========================================  ================================
``base-sf_bank``           21,057 cells synthesized (19,948 with 8      routed, 0 overflow
                           entries); after the tree setup -28.5 ps;
                           routed -22.4 ps (14), hold -27.7 ps (1)
``sf_bank-eco``            repair estimate +13.1 / +14.2 ps; routed     first round as in release 1.0
                           -138.3 ps (26), hold -7.2 ps
``sf_bank-eco3``            eco3 routed -25.1 ps (1), hold +16.9 ps
``sf_bank-eco4``           routed +6.7 ps, hold +17.2 ps                sign-off ``--only timing``:
                                                                        FAIL on port skew alone
``base-sf_frontend``       routed -35.3 ps (31), hold +12.5 ps
``sf_frontend-eco``        flavour swaps (32 cells): +0.5 ps, +12.5 ps
``base-sf_bank_b``         after the tree -173.1 ps; global route       GRT-0116, 2,334 overflows
                           stopped with congestion
=========================  ===========================================  ================================

The bank's fifth round of release 1.0 swapped one named clock buffer (``eco_clock_split_15109``) to
SLVT. The new tree has no such cell and the round stops with an error. Sign-off's ``clocks`` check on
the fourth round reads::

    fail port_skew/func/SS/clk: 0.069805 ns (at most 0.04545), event_pulse[2]$_SDFF_PP0_/CLK at 0.3687,
         mean 0.2989; 3 of 263 port registers over

The three ``event_pulse`` registers hang, as before, on one load-split leaf, now 70 ps late. The fifth
round is now a rerouted round with ``flow/scripts/bank_port_clocks.tcl``, which drives that leaf's
buffer one level higher in the tree (30.9 ps earlier); ``flow/rounds/sf_bank.mk`` (scoped) carries it.
In the preview that round reads, in sign-off's timing checks (``--only timing``; the rest of sign-off
needs the new testbench, which the preview clone did not have)::

    port_skew/func/SS/clk: 0.031829 ns (at most 0.04545), snp_valid$_SDFF_PP0_/CLK at 0.3306, mean 0.2988
    figures: period_ns=0.909 setup_slack_ns=0.006798 hold_slack_ns=0.013555 timed_endpoints=14705

Run 039's base bank is identical to the preview's (md5 of ``6_final.v``), so its rounds are expected
to match. Release 1.0's fifth round (the named swap) runs at ``v1.0``.

Run 039's front end (identical to the preview's, md5 of ``6_final.v``) went through its flavour round
and its sign-off, which failed on ``electrical`` beside the bench, coverage, mutant and gate-level
checks (its clone had the testbench of ``8ed4ff3``, whose partner still took credits in the pulse's
cycle)::

    FAIL  electrical   6 of 13 items passed, 657 s
        fail slew/func/SS: 44 pins over; worst u_ingress.g_hint_entry[1].u_gate.u_icg/SE 0.3593 ns
             (at most 0.32), u_ingress.g_hint_entry[5].u_gate.u_icg/SE 0.3592 ns (at most 0.32)

Release 1.0's front end passed the same check. The two added flops moved the placement, and the
``scan_en`` tree to the hint entries' clock gates now has slow edges: in the preview's identical
database those ``SE`` pins sit on one branch (``net3449``) of 87 loads, driven by a single BUFx10
(``place3450``) about 12 um from the gates. The front end's one round swaps flavours and repairs no
slew, so this is open (pending row ``sf_frontend:electrical``).

Revision B's bank does not route, in the preview and in run 039 alike (run 039's ``base-sf_bank_b``
stopped after 108.7 min with the same 2,334 overflows). Its global route overflows in the corner beside the lane pins
(x 70 to 92 um, y 0 to 20 um, 2,303 of the 2,334 overflows), where its request queue entries,
parking buffer and lane registers meet; at placement 2.7% of the tiles already overflowed. Revision
A's bank, with the same table, routes there without overflow. This is open: B's flow settings
(``flow/sf_bank_b/config.mk``, now scoped) are the place for its fix, and the release 1.0 rounds of B
(``flow/rounds/sf_bank_b.mk``), written for the older bank, will need the same review as A's fifth
round.

Restored checks
---------------

- CI: revision B's lane adds coverage to ``sf_bank_b`` and ``sf_slice_b``, and ``signoff run --early``
  runs on B's synthesized bank and on B's top netlist (A's with B's ID code). A dry run on 6 CPUs passed
  19 steps in 29m18s. ``.ci/run`` on a clean clone of ``fb24143`` with an empty HOME, beside run 039:
  17 of 19 passed in 39m30s. The two failures were the mutant steps of ``sf_bank`` and ``sf_bank_b``
  (24 of 30): the twelve-entry table drew mutants into entries 10 and 11 (entry 11's last-ack compare
  inverted, entry 10's fill stuck off, bit 0 of entry 10's count inverted), which the table-depth case
  did not expose, since every victim there had one holder and all entries were freed together. Commit
  ``8749716`` gives odd entries a second holder, holds an ``Evict`` on each victim and frees the
  entries one at a time. The function steps on it:

  ==================  ========  ========  ===========================================================
  Level               All       Control   Survivors without a killing test
  ==================  ========  ========  ===========================================================
  ``sf_bank``         26 of 30  20 of 20  none (the four argued equivalent in the README)
  ``sf_bank_b``       27 of 30  20 of 20  none
  ``sf_frontend``     27 of 30  19 of 20  ``sf_fe_ingress.sv:399`` and ``:288``, new to the sample
  ``sf_slice``        29 of 30  18 of 20  ``at_least_two`` (``sf_fe_ingress.sv:62``)
  ``sf_slice_b``      28 of 30  18 of 20  ``at_least_two``; B's hint queue entry 3 gate reset term
  ==================  ========  ========  ===========================================================

  Bench and coverage pass at every level. ``.ci/run`` on a clean clone of ``6adb39c`` with an empty
  HOME: 19 of 19 passed in 24m26s.
- The floorplan check's table now has the front end's ``rst_n`` on the north edge, as its pin plan
  places it; ``check_floorplan: sf_frontend PASS`` on the placed front end, and the old table fails it
  with ``FAIL: port rst_n is on the north edge, expected south``. CI runs it after placing the front
  end, with ``check-sf_frontend-planted``, which requires each of three planted faults by name.
- The top's static crossing waiver names ``event_pulse`` bits 3 to 5 only. On a placed top (no routed
  top existed on this machine) the crossing check passes with it, and fails with the waiver removed
  (12 crossings unlisted), with a bit outside 3 to 5 added, and with the arc of live bit 0 taken out of
  the bank's views (4 crossings unlisted), which the old waiver passed.
- The depth study builds both revisions. ``make depths`` at ``fb24143`` (Verilator 5.046)::

      commit        revision  depth  req_per_kcycle  hint_per_kcycle  req_per_kcycle_random  result
      fb241433db3e  A             4            1000              501                    996  pass
      fb241433db3e  A             8            1000              501                    998  pass
      fb241433db3e  A            12            1000              501                    999  pass
      fb241433db3e  B             4            1000              501                    996  pass
      fb241433db3e  B             8            1000              501                    998  pass
      fb241433db3e  B            12            1000              501                    999  pass
      bench_depth: PASS, 6 builds and 12 runs at or above the minimums

Not done in this run
--------------------

- No level is signed off on the repaired RTL: run 039 was in its first steps when this record was
  written.
- Revision B's bank routing (above).
- Seen while the tests were written, not changed: a ``CleanEvict`` in the front end's link register in
  the cycle in which its core's older request to the line is picked for dispatch is computed as marked
  ``fill_pending`` but loses the mark (``+test=directed``, around cycle 13,448); and a request credit
  pulse leaves two cycles after the lane register takes the flit, where the interface says one cycle
  after dispatch. Both are listed in the README.
- The front end's two new mutant survivors were caught by the directed ``fill_pending`` cases before
  their timing moved; the ``at_least_two`` term's case could not be rebuilt in about 7,000 variants of
  its refill order.
- ``flow/flow.mk``'s ``check-%-bad`` takes any non-zero exit of the floorplan check, a crash
  included, as the expected failure; the bank's CI step uses it. Listed, not changed.
