Design review
=============

The design review of the plan gave the first set of findings below, before design work began. A
second set of cases came later from a reading of the plan and the requirements. Each finding
gives the failing case, its severity, the fix, and the bench run (``+test=NAME`` in
``designs/sbm_top.json``), model or flow run that covers it. The state column says what has been
run so far, on the commit that the README names.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - A RELEASE frees slots while a stream or an ingress burst still uses them, so the stream
       reads a reallocated slot and its late increment corrupts the new owner's count.
     - serious
     - Ports hold their plane. Open bits are flip-flops, checked and cleared in one cycle. A
       RELEASE of a held plane defers its decrements to the last holder. All walks go through
       one ordered queue.
     - ``model/slot_lifecycle.m``; ``+test=release``
     - model passes; bench passes

   * - 2
     - An ingress beat for a closed context, an unallocated plane or out of order is written into
       another codeword's slot and nothing reports it.
     - serious
     - The ingress checks context, plane and beat order, drops a failing beat and counts it in a
       sticky register that the ring reads.
     - ``+test=drops``
     - bench passes

   * - 3
     - The root clock gate stops work in flight (the last read of a single plane never returns),
       or closes during reset so that the first request after reset is lost.
     - serious
     - The gate enable is the OR of every valid bit, the early wake and the registered reset held
       one cycle past its end.
     - ``+test=idle``; gate-level simulation of the same run by sign-off's gatesim
     - bench passes; gatesim passes on both levels' netlists

   * - 4
     - Two streams that meet at one sub-bank leave a gap in a plane.
     - serious
     - Fixed arbitration order (older read, younger read, XOR read, write) and one cycle of
       slack before the first beat.
     - ``+test=workload`` (streams 16 beats apart, ``plane_cycles`` held to 144)
     - bench passes, 144 cycles

   * - 5
     - The latency table counted to the output register instead of the decoder's capture.
     - minor
     - The count runs to the decoder's capture edge.
     - ``first_beat_cycles`` of ``+test=workload``, held to 10 by the locked goal
     - 10 cycles measured

   * - 6
     - The configuration crossing loses a write (a toggle behind a stopped gate flips twice), or
       a reset of one domain leaves the two copies different.
     - serious
     - Crossings sit ahead of the root gates, requests are held until acknowledged, the ring
       side sends again after its reset, and the core keeps its copy over a core reset.
     - ``+test=ring``; ``+test=ring_reset``; ``+test=core_reset``
     - bench passes

   * - 7
     - A port accepts a transfer at the edge where its reset lands.
     - minor
     - Every handshake output falls asynchronously with its domain's reset.
     - ``+test=core_reset`` and ``+test=ring_reset`` check that no transfer completes at or
       after the reset edge
     - bench passes

   * - 8
     - The top's share of the IR-drop limit fails over the macro rows with one source point per
       bump.
     - serious
     - Source points spread over each bump's pad, split 0.5% bank and 2.5% top.
     - sign-off's ir check at both levels, and a first grid run at the top
     - bank 0.18% against 0.5%; top 2.19% against 2.5% (estimates: typical-only SRAM
       power)
   * - 9
     - Hold buffers exceed 10% of cell area because every SRAM input needs 50 ps of hold.
     - serious
     - SRAM groups clocked about 40 ps early, hold cells allowed, spine registers balanced
       against the banks' input registers.
     - the own check ``make figures-bank figures-top`` on the routed levels
     - bank 1.36% of cell area, top 6.85% (``doc/own_checks.rst``)
   * - 10
     - The depth rule compared synthesized cells with a placed-cell estimate.
     - serious
     - The first synthesis is placed and the placed count is matched to 22,000 within 2 to 6,
       never below the depth that keeps 144-cycle planes.
     - trial-netlist run record in ``runs/``
     - done; 144 cycles held at depth 5

   * - 11
     - The spine's horizontal tracks cannot carry all four banks' return buses.
     - serious
     - Return select per bank pair next to the pair, a 60 um spine.
     - the top's global-route congestion map and overflow in its first full-pass record
     - no overflow at global route in both passes, every crowded edge in the spine within its
       free tracks, and detailed routing clean (``runs/sbm_top_first_pass.rst``,
       ``runs/sbm_top_second_pass.rst``, ``runs/sbm_top_third_pass.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 2.1
     - Both decoders stream a plane that is released. The first to finish frees the slots while
       the second still reads them, and the second frees them again.
     - serious
     - The release of a held plane is recorded once per (context, plane), and only the last
       holder of the three ports queues the single decrement walk.
     - ``model/slot_lifecycle.m``; ``+test=release``
     - model passes; bench passes

   * - 2.2
     - A context is reopened while its released plane is still held, so the holder's decrement
       hits the new chain or a second RELEASE leaks nine slots.
     - serious
     - The released context number stays busy until its deferred walks are queued, and OPEN of
       it answers CTX_BUSY.
     - ``model/slot_lifecycle.m``; ``+test=release``
     - model passes; bench passes

   * - 2.3
     - Two slots that share a register-file row lose an update, because forwarding compares slot
       numbers while the write-back writes the whole row.
     - serious
     - Slots are placed one per row (even and odd slots in the two files), and count updates are
       written under the mask.
     - ``model/refunit_pipeline.m`` (rows modelled); random runs of the bench
     - model passes; bench passes

   * - 2.4
     - An abandoned ingress pass blocks the ingress until reset, or its hold never ends and a
       deferred release leaks its slots.
     - serious
     - Beat 0 of any valid pass ends an unfinished hold, and a RELEASE ends the ingress hold at
       once.
     - ``model/slot_lifecycle.m``; ``+test=release``
     - model passes; bench passes

   * - 2.5
     - The ingress follows links that an allocation has not yet written, because the OPEN was
       answered before its walk ran.
     - serious
     - EXTEND (and SHARE) respond and mark the plane allocated only after the walk has written
       every count and link.
     - ``+test=release``
     - bench passes

Review of the stream order change
---------------------------------

A testbench run found that a stream could miss writes of its beat that still waited in a bank's
write queue or in the ingress (``runs/backlog_faults.rst``). The fix changed the bank's read
order and the egress's first read, so it was reviewed in the same way, with the interface text,
the plan and the two commits, by working cases through them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 3.1
     - 24 XORs of beat 0 queue in bank 0, and a stream requested 5 cycles after the last one
       returns beat 0 without them, because a read wins its sub-bank over queued writes and the
       ingress can still hold older beats when the first read leaves.
     - serious
     - A bank read waits behind the queued writes of its beat, and beat 0's read waits until the
       ingress has written every beat accepted 5 or more cycles before the request.
     - backlog cases of ``+test=xor``; ``model/stream_order.m``
     - bench passes, and fails with either part removed; model passes
   * - 3.2
     - With the egress's lookup delayed behind an ingress backlog, a request accepted 4 or more
       cycles before a RELEASE of its context is checked after it and answers an error beat.
     - serious
     - The lookup and hold keep their time, and only beat 0's read waits, with the head slot
       kept in a register.
     - ``+test=release`` (RELEASE at offsets of -3 to +3 cycles); ``model/stream_order.m``
     - bench passes; the ordering at 4 or more cycles under a backlog is argued, not run
   * - 3.3
     - One-beat XOR passes of beat 0 sent back to back hold a stream's first read for as long as
       they last (780 cycles for 400 XORs), since the read waits for every stored write of its
       beat, later ones included.
     - minor
     - The writes stored when a read heads its queue are marked, and the read waits for those
       alone, at most five.
     - ``case_read_under_burst`` of ``+test=xor``; bank bench ``+test=xor`` and
       ``+test=queues``; the wait run of ``model/stream_order.m``
     - both benches pass, and fail on the earlier order; the model's wait run passes, but at its
       depth of 2 it passes on the earlier order too, which fails only in a copy of depth 3
   * - 3.4
     - The plan's table of bank queue occupancy still said that the older stream's read queue is
       never used.
     - minor
     - The table and its derivation follow the new read order.
     - ``doc/plan.rst``, bank queue occupancy
     - done

Verification gaps of release 1.1
---------------------------------

Release 1.1's records named four places where the top bench checked less than the interface
promises or the plan claims. Each was worked as a failing case against the interface text and the
RTL. Closing them brought out a fifth, a fault of the RTL (5.5), whose fix changed the interface's
ingress rules in one case (5.6). The layouts of the fixed RTL then showed a fault of the flow
(5.7).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 5.1
     - Bank 1's read queue of egress 1 is specified and built five deep, but no run stores more
       than three reads in any read queue, so a fault in its last entry (the top's mutant 4)
       passes every run.
     - minor
     - A directed case fills the queue from the ports: XOR passes of beats 0 to 1 of two planes
       in turn, one pass over beats 0 to 5, egress 1 streaming the XORed plane from inside the
       burst and egress 0 another plane from 16 cycles earlier.
     - ``case_read_queue_full`` of ``+test=xor``; ``make bench-occupancy`` for the depth
     - bench passes and catches mutant 4; the probe shows five stored reads
   * - 5.2
     - A decoder can't rely on any first-beat figure while the ingress is busy: the interface
       gave 10 cycles without contention and nothing under a write backlog, and the bench
       exempted contended streams.
     - serious
     - The interface states 34 cycles under any traffic it allows, derived in ``doc/plan.rst``
       (Latency), and defines contention. The bench holds every answer of every run to it.
     - every run; ``case_first_beat_backlog`` of ``+test=xor`` prints
       ``first_beat_backlog_cycles``
     - bench passes (23 cycles); fails with the bound at 27
   * - 5.3
     - A request 5 cycles after beat 143 of a write pass must find the plane complete, but this
       was run only without a backlog; under full write queues it was argued.
     - minor
     - Beat 143 of a write pass can't be held: the pass itself never runs a bank out of credits,
       and anything queued before it has been granted long before beat 143. The interface and
       the plan say so.
     - the xor run's backlog cases at the bound; a probe of 6,040 passes
     - argued and probed, not run under full queues, because no input reaches that state
   * - 5.4
     - The bench failed any gap in a stream except one slip of the younger stream, of any
       length, while the interface allows a gap only behind queued writes of the beat and none
       where streams meet.
     - minor
     - A gap passes only when a write or XOR of the beat was accepted in the window in which it
       can hold the read in its bank. The slip allowance is gone.
     - every run; ``case_read_queue_full`` gives three allowed gaps
     - bench passes; a scratch egress without its slack cycle fails
   * - 5.5
     - 100 beats 0 of a closed context back to back hold an egress request's check until they
       end, because every ingress lookup went first. A RELEASE 6 cycles after the request then
       wins, and the decoder gets an error beat 73 cycles later for a plane that was complete.
     - serious
     - An egress port that the ingress held back goes ahead of it until it is granted, and the
       ingress's beat 0 waits at its source, two cycles at most.
     - ``case_check_under_beat0_flood`` of ``+test=release``
     - bench passes; fails on the RTL before the fix
   * - 5.6
     - With that fix, a pass that follows a beat 0 of another pass within two cycles, while an
       egress request waits, sees ``ig_ready`` drop for up to two cycles and takes 146 cycles.
     - minor
     - None in the RTL. With one lookup port, either a request or a pass behind a run of beats 0
       must wait, and the request's check is the interface's ordering rule. The interface states
       the case, and passes presented as usual keep 144 cycles.
     - ``+test=workload`` (144 cycles); a probe of 6,000 passes behind beats 0
     - stated in the interface, which allows 148 cycles once a command's turns are counted;
       passes behind runs of beats 0 took up to 146 cycles (``make bench-first-beat`` on
       ``26796b0``)
   * - 5.7
     - Repair hangs functional loads of a chain's last flip-flop on its scan-out driver, and the
       chain ordering on the tree moves that driver to a new last flip-flop, so the loads get
       another register's value (nine registers and a context-SRAM input unequal to the
       synthesized netlist, every gate-level run failing).
     - serious
     - The ordering moves such loads to a copy of the driver first, and stops on a load further
       down the path to the port.
     - sign-off's equivalence and gate-level checks; ``make test-scan-order``
     - both pass on the release layout; the test case fails as it should

Verification gaps of release 1.2
---------------------------------

Release 1.2 listed commands inside a run of beats 0 as a weakness, because the interface gave no
bound for a command's response, and its first-beat figures rested on a probe that no target
repeated. Each was worked as a failing case against the interface text and the RTL. The bounds
that closed the first brought out a fault that only the derivation showed (6.2) and a statement of
the interface that did not hold (6.3). A bench case written for the new arbitration then showed a
fault of the egress streams (6.4). The state column names the commit that each result was run on.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 6.1
     - Every lookup of the context memory goes before the command unit, so an EXTEND, SHARE or
       RELEASE inside a run of beats 0 waits until the run ends, with no bound in the interface.
       ``case_command_backlog`` of ``+test=commands``: EXTEND answers after 193 and 393 cycles in
       runs of 200 and 400 beats 0 on release 1.2's RTL (``runs/command_backlog.rst``).
     - serious
     - ``26796b0``: the command unit takes the memory in a cycle that follows a lookup grant while
       no egress lookup is valid (command turn). The interface gives each command's time without
       contention and its bounds under traffic, derived in ``doc/plan.rst`` (Command response).
     - ``case_command_backlog`` (``command_backlog_cycles``); the command monitor on every
       response of every run
     - bench passes, ``command_backlog_cycles`` 29 at both lengths on ``26796b0``
       (``runs/command_backlog.rst``) and on ``d2eda30``; the bounds under traffic are derived,
       not proved
   * - 6.2
     - Found by derivation: stream link reads always went before a walk's reads, and a beat 0
       stored in every cycle makes the ingress read a link in every cycle, so a SHARE's or
       RELEASE's walk never advanced while such stores lasted. A simulation outside the bench then
       held a SHARE for 415 cycles behind 400 cycles of stored beats 0.
     - serious
     - ``26796b0``: in the cycle after an ingress link read a waiting walk goes first (walk turn),
       so the ingress holds a walk step back one cycle at most. Walks take at most ``W(S)``
       cycles for ``S`` read steps (``doc/plan.rst``, Command response).
     - ``W(S)`` from a model of the arbitration; the command monitor on every response of every
       run
     - argued, and simulated outside the bench on ``d2eda30``: SHARE 26 cycles and RELEASE of
       two planes 29 behind 400 cycles of stored beats 0, as on ``26796b0``. No directed case of
       the bench runs a walk behind stores of beat 0 in every cycle
   * - 6.3
     - The interface said that a deferred release drops a held plane's references at most 100
       cycles after the last holder's last beat. A decrement walk queued behind a command's four
       walks and the other port's decrement, under the worst link reads, takes longer, and before
       the walk turn it had no bound at all.
     - minor
     - The interface states 154 cycles, from ``W(54)`` (``doc/plan.rst``, Command response), and
       the reference model's ``RETURN_CYCLES`` is 154.
     - the reference model's deferred return, through commands issued ``RETURN_CYCLES`` + 10
       cycles after the last holder ends
     - unchecked: a return without other walks takes 14 cycles, so a model value of 3 still
       passes every run (``runs/command_backlog.rst``), and no run comes near 154
   * - 6.4
     - With no walk queued, one-beat write passes over beat 0 of another plane, one per cycle,
       hold an egress stream's link read behind the ingress's link reads of the same register
       file, so the stream stops with no write of its beat, which the interface's gap rule does
       not allow. ``case_egress_gap_behind_beat0_stores`` of ``+test=release``: 8 of 14 streams
       have a 30-cycle gap before beat 32 on ``26796b0`` and on release 1.2's RTL
       (``runs/command_backlog.rst``).
     - serious
     - ``d2eda30``: in the cycle after an ingress link read the ingress also gives way to a
       waiting egress link read of the same file. An egress link read waits one cycle at most for
       the ingress and three with the other port, against the 13 cycles that a stream can spare
       (``doc/plan.rst``, Link reads of the ports).
     - ``case_egress_gap_behind_beat0_stores`` of ``+test=release``; the gap check of every run
     - ``make bench`` on ``d2eda30``: release run passes with 0 of 14 streams with a gap, and all
       twelve runs pass. Sign-off's gate-level runs have not run the case
   * - 6.5
     - The first-beat figures under contention (303,818 requests, worst 28 cycles) came from a
       probe that was not kept, and no run showed how many of its answers the 10-cycle
       first-beat check held, so a run that held none passed that check unseen.
     - minor
     - ``make bench-first-beat`` repeats the probe's seven kinds of traffic at the ports. Every
       run prints the answers held to the 10-cycle check, and the workload run fails on none.
     - ``make bench-first-beat``; every run of ``make bench``
     - 91,488 requests, longest first beat 28 cycles against 34, longest pass 146 against 148,
       on ``26796b0`` (``runs/first_beat_contention.rst``) and on ``d2eda30``. The workload run
       holds 27 answers (``runs/command_backlog.rst``). The probe's figures read inside the
       design are not repeated
   * - 6.6
     - Neither level had spare cells, so a fault found after tape-out would need new base layers
       at both levels, and no flow had shown a late fix reaching a finished layout. A patch of
       the top on the spares alone, for the command bound's RTL, missed setup by 250.1 ps
       (nearest spares), 257.2 ps (spares of one cluster) and 979.6 ps (turn condition from
       registers), each proved equal to the synthesized netlist and routed without a violation
       (``runs/eco_1_3.rst``).
     - serious
     - ``1151ee5``: 15 clusters of 18 spares in the bank and 22 at the top, every register
       within 50 um. The flow rebuilds the base from its commit and patches it
       (``flow/15_*.tcl``, ``scripts/eco_patch.py``); the shipped patch adds cells at their
       loads and moves no base cell (``168e0ab``, ``6b2ba06``), and keeps scan pins on their
       base nets (6.8).
     - ``make figures-bank figures-top`` (spare items, with ``figures_spares_thinned.tcl`` as
       their bad input); the patch's equivalence check before routing, with
       ``make test-eco-patch``; sign-off's ``frozen`` check against the base, which keeps
       ``base_layers`` too
     - The metal-only patch stays open (``sbm_top:frozen:base_layers`` in ``signoff/pending``);
       the patched top's figures are in ``runs/eco_1_3.rst``
   * - 6.7
     - Three surviving mutants hold a root clock gate open or stop it being forced open, and
       sign-off's equivalence step gave no verdict on them, so nothing showed that the root
       gates are transparent to function.
     - minor
     - None in the RTL. Each unit behind a root gate is proved equal, at its outputs, to the same
       unit with the gate held open, under input rules that are proved on the neighbours.
     - ``make root-gate-proofs`` (18 proofs) in ``make signoff``; ``make
       test-root-gate-proofs``, where a late gate and a shut gate fail on four units
     - all 18 proved and all eight planted gates failed on ``7851f84``
       (``runs/root_gate_proofs.rst``)
   * - 6.8
     - The patched top's chain ``scan_in[3]`` failed the own shift check (250 of 512 bits out
       wrong, record runs of ``f0a3cf4`` and ``5a2ab93``). The patch search holds ``scan_en``
       low, where a scan flip-flop's ``SI`` does not count, and it had moved the ``SI`` of
       ``u_ingress.link_discard`` with the other loads of the net that it replaced.
     - serious
     - The patch search moves no ``SI`` or ``SE`` pin and stops if a patch would (``8d22cd3``).
     - ``make scan-shift-top`` on the patched top, in ``make signoff``
     - 25 chains shift on ``8d22cd3``; the check failed on the earlier patch as shown
