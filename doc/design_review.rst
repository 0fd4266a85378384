Design review
=============

Before any design work, the plan was read against the requirements alone, by
readers who had no part in it, to break it with concrete cases: rates, buffer
depths, clock crossings, resources and pins. Each finding below has the case
that failed, its severity, the fix now in doc/specification.rst or the reason
for none, and the test or run that covers it. A finding stays open until that
test or run exists in the project and passes, or fails as a listed miss.
The table below gives the figures measured at 8b42294. The statuses were
brought up to date by the full top-level test list on the RTL of b1c2440
(Verilator, every test of the testbench, each failure a listed miss), by the
core and in-order benches at a28552a, and by the scheduler model runs in
runs/model_sched.md. A finding is closed below where every test that covers
it passed in those runs. The full list was run again in the release run of
the fourth release run (the RTL of 156a40a), where only tb_r1_rate, tb_unit_multicast_then_idle
and tb_unit_sc_slowest failed, as listed misses, and the rows were checked
against that run. In the seventh release run (27b1d40, release 1.0) all 56
tests ran and only tb_unit_multicast_then_idle and tb_unit_sc_slowest failed,
as listed misses.

On the release 2 tree, whose RTL is that of e010eaa, the statuses were checked
against the listed misses of the top-level testbench
(tb_unit_multicast_then_idle, tb_unit_sc_slowest,
tb_recovery_inorder_flush_conflict and tb_police_delays) and of the core bench
(res_tenure), and against the runs each row names: the CI set of the top-level
testbench at 7827d77 (29 passed, tb_police_delays a listed miss), the policing
tests on the RTL of 6173084 (run record Top-level policing tests), tb_r1_rate
at four alignments and ``make model`` at 316f359, and the core and in-order
benches at 4c369c2 (run record Fair service of a freed link). The full test
list has not been run on this tree, so a row closed by a test outside those
runs rests on its last pass, named in the row or in the release 1.0 run.

===============================  ==================================================
Test                             Measured at 8b42294
===============================  ==================================================
tb_r2_latency_idle               0.663 us at worst, pin to pin
tb_r2_latency_a                  0.615 us behind a jumbo of its port, 0.679 us
                                 behind a 1,518-byte frame
tb_case_window_latency           0.743 us for idle link 4 behind queued frames
tb_s6_aged_own_source            0.619 us
tb_r2_latency_b                  3 of 8 unicasts about 19 us after their last byte
tb_s1_reserved_long              36.8 us
tb_s1_reserved_late              51.9 us
tb_r1_rate                       6,725 packets, none lost, Ethernet ingress peak
                                 10,421 of 11,776 words, links returned 486-492
                                 Mb/s
tb_case_credit_stall             link down 40.6 us after its credit ran out
tb_case_reservation_starvation   multicast granted after 2.5 us
===============================  ==================================================

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Four Ethernet ports send back-to-back jumbo frames that all meet on one
       link, and the last in line waits 238 us for its turn, while a
       two-packet ingress buffer covers only the 73.9 us of the next frame.
     - serious
     - Ethernet ingress of 23 blocks (five maximum packets), with
       per-destination header queues and word-by-word release. The buffer
       peaks at 10,340 of 11,776 words.
     - tb_r1_rate, jumbo and minimum frames at the worst alignment with
       drifting stream phases, reporting the peak occupancy
     - closed, tb_r1_rate passes: in the seventh release run (27b1d40) with
       nothing lost and a peak of 11,246 words, and on 316f359 at four
       alignments of the Ethernet streams with nothing lost and a peak of
       10,545 words at most, since the turn of a freed destination (P2)
       serves the ports that meet on a link evenly
   * - R2
     - (A) A 64-byte frame for idle link 4 waits behind a 1,518-byte frame of
       its own port for link 5 (4.2 us), or behind a jumbo paced by link 5
       (51 us). (B) A multicast for {Ethernet 1, link 4} waits for Ethernet 1
       and reserves idle link 4, and a unicast to link 4 waits about 131 us.
     - serious
     - Order per source and destination, per-destination header queues, one
       transfer slot per destination with a 4-bit tag, reservation only after
       the 100 us age limit, and admission to a reserved destination of a
       packet that fits and ends before the set's longest transfer. Case B
       holds only for admitted packets (S1).
     - tb_r2_latency_a, tb_r2_latency_b, tb_r2_latency_idle, each pin to pin
       under 3 us
     - closed, tb_r2_latency_a, tb_r2_latency_b and tb_r2_latency_idle pass
       (0.703 to 0.767 us) on b1c2440; the multicast's own wait is under S1
   * - R3
     - With credit words only in idle frames, a link busy 368.6 us of every
       443.3 us lets its board return 18,432 + 7,470 bytes per 443.3 us, which
       is 467 Mb/s, below the 480 Mb/s required.
     - serious
     - Credit words are also sent inside frames, at least every 256 symbol
       times.
     - tb_r1_rate with every link returning 480 Mb/s, and model_link
     - closed, model_link passes, and in the seventh release run (27b1d40)
       the links returned 476 to 479 Mb/s of the 480 offered in the jumbo
       phase of tb_r1_rate with nothing lost
   * - R4
     - A bit error on the start symbol of a 2,303-word frame loses the 36
       units it was charged, and two such errors close the window of a
       healthy link for good.
     - serious
     - Cumulative counts both ways, and the receiver's limit follows the
       sender's charged count.
     - model_link with symbol loss inside frames, and
       tb_r4_start_end_symbols
     - closed, tb_r4_start_end_symbols and model_link pass
   * - R5
     - The core resets alone while a link ingress holds committed packets.
       The read pointer returns to 0, so stale packets are sent again and
       credits are off, and an Ethernet egress joins half a packet to the
       next one with a good FCS.
     - serious
     - Each dual-clock buffer is one reset unit with a handshake across, not
       ready during reset, the abort marker for cut packets, egress discard
       of aborted packets, and every link down on a core reset.
     - tb_r5_reset_core, tb_r5_reset_eth, tb_r5_reset_link_left,
       tb_r5_reset_link_right and tb_r5_reset_ctrl, each in mid-traffic with
       an access in the first cycle after the reset
     - closed, all five pass on b1c2440 (tb_r5_reset_core since a cut UART
       frame ends with the inverted CRC-16)
   * - R6
     - Nine clocks drove block RAMs or PLL inputs, but nextpnr gives general
       routing only to networks 0 to 7, and it numbers lightly loaded receive
       clocks first, so the core clock can miss a global.
     - serious
     - No receive clock drives a block RAM, PLL or data input. Every receive
       domain ends in a LUT RAM FIFO, and five clocks need networks 0 to 7.
     - first full place and route, whose log must show all fifteen clocks on
       global networks and the five RAM clocks on networks 0 to 7
     - closed, make top-globals passes on the first full place and route
   * - R7
     - A head packet waits 92 us for a link while minimum frames keep
       arriving, which is 137 packets (2,055 words) that fit the buffer but
       not a 32-entry descriptor FIFO.
     - minor
     - The header lives in the buffer's first three words and only the
       committed pointer crosses. The per-destination queues replace the
       four-header window that this fix first had (C4).
     - tb_r7_min_burst, filling the ingress buffer with minimum frames while
       its head waits, with no drop until the data space is full
     - closed, tb_r7_min_burst passes
   * - R8
     - A 1,024-byte telecommand arrives while a reply is still being built,
       and the control port has no RAM for either.
     - minor
     - One block each for control ingress and egress, which hold two maximum
       packets each.
     - tb_r8_max_telecommands, back-to-back maximum telecommands from both
       spacecraft computers
     - closed, tb_r8_max_telecommands passes
   * - R9
     - A 9,216-byte board packet would leave on Ethernet as a 9,222-byte
       frame, and a 1,500-byte packet fits the 2,048-byte UART egress block
       although that port's limit is 1,024 bytes.
     - minor
     - The route lookup clears every destination whose limit the packet
       exceeds and counts it as oversize.
     - tb_r9_oversize, directed cases for every port type
     - closed, tb_r9_oversize and tb_r9_oversize_uart pass
   * - R10
     - A toggle per cycle of a 250 MHz receive clock, sampled at 125 MHz,
       beats at 37.5 kHz with a 300 ppm offset and stands still for 13 us,
       and with zero offset it can stand still for ever.
     - minor
     - The word clock samples the top bit of a divide-by-16 counter, which
       toggles every 32 ns, four word-clock periods.
     - tb_r10_link_ppm, links at 0 and 300 ppm that stay up and a stopped
       clock detected within the limit
     - closed, tb_r10_link_ppm passes

For R1 our figures differ from the finding's but not its conclusion. The
first transfer fills the 1,024-word link FIFO and then runs at link pace, so
it holds the link 51.8 us, and each later one takes 93.3 us with the link's
framing. The third port in line therefore waits 51.8 + 93.3 = 145.1 us and
the fourth 238.4 us, against 162 and 254 us in the finding.

Second review
-------------

The fixes above were reviewed again in the same way, and five more cases
broke them. Each changes a scheduler rule in doc/specification.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - An aged multicast for {Ethernet 1, link 4} reserves both, but short
       packets for either keep arriving at line rate and each fits its
       destination's free egress space, so each is admitted. Whenever one
       destination frees, a short packet takes it while the other is busy,
       and the multicast, which needs both at once, waits without bound.
     - serious
     - A reserved destination admits only packets that fit and end before
       the longest transfer running on the reserved set. The set then
       drains, and the multicast is granted within the bound of 433 us.
     - tb_case_reservation_starvation, model_sched
     - closed, tb_case_reservation_starvation and model_sched pass
   * - C2
     - Sources 0 and 1 wait for link 4 while source 2 is granted short
       packets to link 5 all the time. One shared round-robin pointer always
       sits just after source 2 when link 4 frees, so source 0 wins link 4
       every time and source 1 starves.
     - serious
     - One round-robin pointer per destination, moved only by grants to it,
       and a final pointer that picks one winner per cycle.
     - tb_case_rr_per_destination, model_sched
     - closed, tb_case_rr_per_destination and model_sched pass
   * - C3
     - A board stops giving credit. Packets for its link stay in the Ethernet
       ingress buffers and hold all space behind them, so with a stall limit
       near 1 ms the Ethernet ports lose traffic for healthy links before the
       stalled link goes down.
     - serious
     - The stall limit is 40 us, derived from the Ethernet ingress headroom.
     - tb_case_credit_stall
     - closed, tb_case_credit_stall passes
   * - C4
     - Four minimum frames for busy link 5 fill a port's four-header window
       in 2.7 us, and a frame for idle link 4 behind them waits up to 93 us
       for link 5 to take the first of them.
     - serious
     - Per-destination header queues, so the first packet of a source for
       each destination is always a candidate, and one transfer slot per
       destination.
     - tb_case_window_latency, model_sched
     - closed, tb_case_window_latency and model_sched pass
   * - C5
     - In R1's alignment the last port's packet finishes 4 x 92 - 41 = 327 us
       after commit. If its space is freed only then, the buffer holds five
       jumbos when the sixth frame starts and loses it at 304 us.
     - serious
     - The release pointer moves word by word as the oldest unfinished
       packet is read and then jumps to the next unfinished one.
     - tb_case_release_word_by_word
     - closed, tb_case_release_word_by_word passes

We checked the arithmetic of each case and found it sound.

* C1 has no figure to check. The starvation needs a timing in which the two
  destinations never free together, which line-rate short packets from
  several sources can keep up, and a bounded wait cannot be shown under the
  old rule.
* C2 follows from the pointer rule: a pointer moved to the source after each
  grant anywhere lands after source 2 whenever source 2 is granted last, and
  link 4's turn then always goes to the first waiting source after it.
* C3: in the worst alignment an Ethernet ingress buffer peaks at 10,403 of
  11,776 words (10,340 and the 63 words that 64-word release steps can hold
  back), so a stalled link can hold its release for only 1,373 / 31.25 =
  43.9 us before frames for healthy links are lost. Even a buffer holding one
  jumbo fills its other 9,473 words in 303 us, well within 1 ms. 40 us leaves
  3.9 us for the port to go down and the core to start dropping, which takes
  about 0.1 us.
* C4: four minimum frames take 4 x 0.672 = 2.7 us, and a jumbo holds link 5
  up to 93.3 us, so the frame for link 4 waits far beyond 3 us.
* C5: four jumbos take 4 x 92.1 = 368.5 us on the link at 40 ns per word,
  and the last 1,024 words (41.0 us) are still in the link FIFO when the
  fourth transfer ends, which gives 327.5 us. With the link's start, end, CRC
  and credit symbols a jumbo takes 93.3 us and the figure is 4 x 93.3 - 41.5
  = 331.7 us, later still. Five jumbos are 11,515 of 11,776 words, and the
  sixth frame starts 4 x 73.9 = 295.6 us after the first one and fills the
  remaining 261 words in 8.4 us, at 304.0 us. With word-by-word release the
  occupancy peaks at 10,340 words instead and nothing is lost.

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - S1
     - An aged multicast reserves idle link 4. A unicast of more than 1,024
       words never fits the link's egress FIFO, and a short unicast that
       arrives when the set's longest transfer has no more words left than
       it has is not admitted. Either waits for the multicast's transfer, up
       to 93 us, against 3 us.
     - serious
     - A reserved idle link takes a fresh unicast from an Ethernet port
       while another destination of the set is busy, and that transfer does
       not count towards the longest transfer others are admitted against.
       The 3 us is the external figure and stays. The multicast's wait bound
       under this rule is not yet derived, the scheduler model's three-source
       run fails its bound, and with two links in the set unicasts of about
       7 KB can starve the multicast.
     - tb_s1_reserved_long, tb_s1_reserved_late and tb_r2_latency_b pass
       (0.751 to 0.767 us on b1c2440); model_sched passes every run with the
       reworked bounds and one link in the set
     - open for sets with two or more links, where the specification records
       the conflict and the multicast has no bound
   * - S2
     - A reserved destination was said to take a fitting packet because that
       transfer runs at full speed and ends within its own length, but a
       source's read port serves up to 13 transfers in turn, so it can run at
       a thirteenth of full speed.
     - minor
     - The wait bound is derived from one word per 13 cycles per transfer,
       433 us, and 193 us when each source runs one transfer.
     - model_sched, tb_case_reservation_starvation
     - closed, both pass
   * - S3
     - After configuration every table entry is zero, so no telecommand can
       reach the control port and the router can never be commanded.
     - serious
     - Default entries after configuration route APID 0x7F0 to the control
       port, replies to each spacecraft computer and housekeeping to both.
     - tb_r8_max_telecommands, starting from the default tables
     - closed, tb_r8_max_telecommands passes
   * - S4
     - A space packet's 6-byte primary header leaves the command words of a
       telecommand off word boundaries, and a reply sent to a spacecraft
       computer is not a space packet, because the control port cannot know
       where the reply goes.
     - minor
     - An 8-byte prefix (primary header and two spare bytes) on every
       telecommand, reply and housekeeping packet. Replies carry a valid
       primary header with the APID equal to their routing ID.
     - tb_r8_max_telecommands
     - closed, tb_r8_max_telecommands passes
   * - S5
     - A telecommand of 251 reads of 255 words asks for a reply far above
       the control port's 1,024-byte limit.
     - minor
     - A reply holds at most 251 result words, and a command whose result
       does not fit gets status 4 and ends the telecommand.
     - the reference model's telecommand tests only, and no top-level case
       yet (tb_r8_max_telecommands reads 250 words, which fit)
     - open, no top-level case
   * - S6
     - A source offers the scheduler one candidate at a time, and the
       reservation lapses in any cycle in which the aged multicast is not
       offered. A source that keeps offering its aged multicast to hold the
       reservation cannot offer a unicast for idle link 4 meanwhile, which
       then waits up to the multicast bound of 433 us, against 3 us.
     - serious
     - The reservation stays until its multicast is granted or dropped,
       whatever its source offers, and the source goes on offering its other
       candidates in turn. The core now does this, and its unit bench starts
       such a unicast 27 cycles after its commit.
     - tb_s6_aged_own_source
     - closed, tb_s6_aged_own_source passes
   * - S7
     - The core sees the reserved set's longest remaining transfer several
       cycles late, through its pipeline. With a view even one cycle late,
       1-cycle unicasts to the two destinations of an aged multicast's set
       are each admitted against the other's last cycle, and the multicast
       waits for ever (the scheduler model's sched_admit_late run).
     - serious
     - A packet is admitted only when its words plus the lag are fewer than
       the count seen, since the count falls by at most one word per cycle.
     - model_sched (sched_admit_late must fail), core bench res_lag, which
       fails on the scheduler without the allowance and on a planted
       off-by-one in the bound
     - closed, res_lag passes and sched_admit_late fails as it must
   * - S8
     - The core releases Ethernet ingress space in 512-word blocks, so the
       release can trail the oldest unfinished packet by 511 words. In the
       worst alignment the buffer then peaks at 10,851 of 11,776 words, and
       the 925 words left last 29.6 us at line rate, less than the 40 us
       stall limit, so a stalled board can cost traffic on healthy links.
     - serious
     - Release steps of at most 64 words (128 would still leave 41.9 us).
     - tb_case_credit_stall at the worst alignment
     - closed, tb_case_credit_stall passes
   * - S9
     - With only multicasts ageing, sources A and B take turns with
       multicasts to {X, Y}. Each ages while it waits for the other's
       transfer and reserves X and Y before they free, and a unicast of
       source C for X is never admitted (the scheduler model's
       sched_multicast_age_only run).
     - serious
     - Every source's oldest candidate ages, unicast or multicast, and takes
       the reservation in its turn. Both source engines now do so.
     - model_sched (sched_multicast_age_only must fail); core bench
       aged_unicast, which fails on the earlier RTL, passes now and is in the
       core-unit list; tb_unit_s9_unicast_ageing, which passed on the
       earlier RTL too, so it does not reach the case
     - closed by the core bench; no top-level test reaches the case

Review of the design as built
-----------------------------

These cases were found by reading the specification against the RTL, with
nothing run. Each gets a test that would show it, and the design is changed
only where the test fails.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - B1
     - A clk_eth reset while a jumbo of Ethernet 0 waits for link credit. The
       ingress reset bridge has `a_busy` and `b_busy` tied low, so the core
       side acknowledges at once while the engine is still aborting, and its
       stale release pointer reaches the cleared writer. A later fall to 0
       reads as a wrap of 23,552 words, the free count goes negative and
       every frame is refused. A link word reset during a board-to-board
       credit wait would grant the board a full window.
     - serious
     - The ingress buffer holds the release crossing after a clear until
       the core side's first read, since an engine reads only after its
       flush has brought its release pointer back to zero.
     - ingress buffer bench (directed write-side reset with a reader that
       keeps its pointer up to 40 us, failing before the fix at every size);
       tb_b1_reset_eth_credit_wait (0 of 8 jumbos after the reset on
       5b992d9, 8 of 8 on b1c2440) and tb_b1_reset_link_credit_wait
     - closed, both top-level tests pass
   * - B2
     - With Ethernet 2's aged multicast for {Ethernet 1, link 4} holding the
       reservation, Ethernet 0's aged multicast for {link 4, link 5} is
       offered alone every cycle although it cannot be admitted, so a
       64-byte frame of Ethernet 0 for an idle link waits tens of
       microseconds.
     - serious
     - An aged candidate goes first only while its source holds the
       reservation; otherwise it takes its turn with the source's other
       candidates.
     - core bench aged_pair (waits 9,201 cycles on the engine before the
       fix, 35 cycles now); tb_unit_overlapping_aged, whose first phase
       has Ethernet 2 holding the reservation beside Ethernet 0's aged
       multicast with both links free for 28.7 us (frames for idle link 0
       within 0.895 us, 28.2 us with the fault planted back)
     - closed, both pass
   * - B3
     - Ethernet 0 sends a 1,518-byte multicast for {link 4, link 5} while
       link 5 carries another port's jumbo, and 1 us later a 64-byte frame
       for idle link 4, which order per source and destination keeps behind
       the multicast.
     - serious
     - None. Order per source and destination, the all-free grant and the
       3 us grant to an idle link cannot all hold here, and the
       specification records the conflict with its arithmetic.
     - tb_unit_multicast_then_idle, listed miss at 49.2 to 49.5 us
     - open, a recorded conflict
   * - B4
     - Six boards each return a 9,210-byte packet to Ethernet 0 at once. The
       sixth link's engine waits about 312 us, its ingress releases nothing,
       and a board applying the 40 us credit-stall rule takes its own
       healthy link down.
     - serious
     - Credit words carry a holding flag, and a board times its stall only
       while the flag is clear (doc/link.rst). The router RTL, the board
       model and the link model follow it.
     - link model (no end goes down for a stall while the far end is up,
       with a variant that fails), board model pair test
       board_link_holding_receiver; tb_b4_six_boards (longest wait 802 us,
       no link down at either end)
     - closed, tb_b4_six_boards passes

Review of the idle-link admission rule
--------------------------------------

The scheduler's rules for ageing, the reservation and admission to a
reserved idle link were read again against the requirements and the
specification alone, apart from their design. Each case below was
then checked against the RTL of the scheduler and the source engines and
against its own arithmetic. A case is marked "wording" where the RTL already
does what the case asks and only the specification was wrong, "arithmetic"
where a figure was wrong, "fixed" where the RTL was changed, and "open"
where the fault is real and no fix was made.

With the fix for V2 (ed62128), make lint passed, make core-unit passed all 20
cases with no listed miss (res_fresh_race, which failed on the RTL of
b7b9e6f, starts its unicast 157 cycles after its commit, and the other
cases print the same figures as before), and make core-lite-unit passed all
20 cases. The top-level tests tb_r2_latency_idle, tb_r2_latency_b,
tb_s1_reserved_long and tb_s1_reserved_late passed with 0.747, 0.711, 0.751
and 0.743 us at worst, pin to pin. Neither the scheduler model nor any
out-of-context run was repeated, and no other top-level test was run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - V1
     - Ethernet 0's 1,518-byte multicast for {link 0, link 1} ages while
       Ethernet 1 and Ethernet 2 send 9,216-byte unicasts that reach each
       link just as it goes idle, so one of the two links is always busy.
       The multicast holds the reservation for ever. A 256-byte multicast of
       board link 2 for {Ethernet 1, Ethernet 2}, which ages at about 110 us
       and would otherwise be granted within 433 us, waits behind it without
       bound, and board link 2's in-order engine stops all its traffic.
     - serious
     - A holder now keeps the reservation for at most its tenure of 65,536
       cycles (728.2 us), after which the reservation passes to the next
       source in round-robin order with an aged candidate, and the old
       holder reserves again in its turn. The tenure is above the 705.7 us
       in which a holder with at most one link is granted, so the 433 us
       and 766 us bounds stand, and each holder in the two-link conflict
       delays every other aged candidate by at most its tenure. The
       multicast in the conflict, and the packets ordered behind it, still
       wait without bound.
     - scheduler model runs sched_two_links_tenure (bound 16) and
       sched_two_links_no_tenure (fails without the tenure);
       tb_unit_two_link_conflict (two tenures of 65,536 cycles, then the
       reservation passes to the next aged source; the multicast granted
       after 1,654.7 us, unicasts within 0.803 us); core bench res_tenure,
       in which port 8 takes over in the cycle after the tenure runs out and
       is granted 6 cycles later
     - fixed for the other candidates (res_tenure passes at 542d488); the
       multicast itself open
   * - V2
     - Ethernet 2's aged multicast for {Ethernet 1, link 4} holds the
       reservation while Ethernet 1 is busy for 60 us. Ethernet 3's 64-byte
       frame for idle link 4 is admitted, and Ethernet 0's 1,518-byte frame
       for link 4, whose last byte came 0.2 us after it, is first offered
       while link 4 drains the short packet. It stops being fresh, the
       short-packet rule refuses it (378 words never fit a reserved link),
       and it starts about 154 us after its last byte.
     - serious
     - The RTL had the race: freshness was lost at the first offer made
       while the link was not idle, whoever made it busy. Each Ethernet
       engine now marks a unicast fresh when its link is idle at the
       packet's header read and no earlier packet of the source waits for
       it, and the scheduler takes the mark with the request. The
       specification also states that a packet above 256 words never fits
       a reserved link. Ignoring, in the scheduler alone, a link made busy
       by another port was rejected, because unicasts that arrive while a
       link is busy could then starve a multicast with two links in
       ordinary traffic.
     - core bench res_fresh_race, which fails on the earlier RTL
     - fixed, res_fresh_race passes (4c369c2), and ``make model`` passed on
       316f359
   * - V3
     - The specification made a candidate eligible only when every
       destination of its set is up, which contradicts dropping a down
       destination at the grant. Read that way, board link 2's packet for a
       board that is off for 10 s would stall board link 2 for 10 s.
     - serious as written
     - The RTL already checks the set ANDed with the port-up mask, in the
       source engines and in the scheduler, and grants an empty result at
       once as a drop. The eligibility rule now says so.
     - core bench dest_down
     - wording
   * - V4
     - Board link 2's ingress holds a jumbo multicast for {Ethernet 1,
       Ethernet 2} and then a 64-byte packet for link 4, and board 4 is
       power-cycled. The in-order engine reaches the small packet only
       after the multicast is granted, up to 433 us holding the
       reservation, about 4.4 ms behind twelve others, or without bound, so
       the packet is dropped and counted long after the 1 ms.
     - serious
     - None. The specification now defines the flush and states that its
       462 us assumes every source reaches its packets for the port at
       once, which an in-order source behind a waiting packet does not. A
       look-ahead that drops packets whose up-masked set is empty was not
       built.
     - tb_recovery_inorder_flush (330.4 us behind a multicast for two
       busy Ethernet ports); tb_recovery_inorder_flush_conflict, a listed
       miss (1,600.2 us behind a multicast in the two-link conflict)
     - open
   * - V5
     - The specification said that a rescan files the skipped packets
       before the walker goes on with new packets, so a 64-byte frame for
       an idle link behind 137 skipped headers, with rescans repeating as
       the blocked queue frees, would wait tens of microseconds.
     - serious as written
     - The RTL already alternates rescan steps with steps over new packets,
       so a new packet waits at most one step. The specification now says
       so, and the latency budget has a row for a walker step under way.
       Each Ethernet source also drops at most one packet for a down port
       per two walker steps, which the flush bound leaves out (see V4).
     - no test of a rescan beside a latency measurement
     - wording; flush rate open
   * - V6
     - Ethernet 0 offers a jumbo multicast for {Ethernet 1, link 5}, which
       becomes its ageing candidate, and 1 us later a jumbo unicast for
       link 4. The unicast starts to age only when the multicast is
       granted, at up to 245 us, and is granted by about 490 us, against
       the 245 us stated for a one-link set.
     - minor
     - The wait bound now applies to a source's ageing candidate, and a
       later candidate's wait adds the earlier one's. Per-queue ageing was
       not built, so a candidate behind an earlier one that meets the
       two-link conflict never ages.
     - no test
     - arithmetic; open for the two-link case
   * - V7
     - Ethernet 0 holds a packet for link 4 and one for busy Ethernet 1,
       and board link 5 offers a packet for link 4 every cycle. Whenever
       link 4 frees while Ethernet 0 offers its other packet, link 4 goes
       to board link 5 and its pointer passes Ethernet 0.
     - minor
     - The claim of a grant within 12 grants at the destination is
       withdrawn. The pointer only keeps other grants from pushing a source
       back. The turn of a freed destination (P2) later gave the waiting
       unicast the link, and a candidate that the turn does not cover is
       bounded by ageing.
     - in-order engine bench fair_link (see P2)
     - wording; the case fixed by the turn, fair_link passes
   * - V8
     - The headroom behind a waiting packet was taken as 11,776 / 31.2 =
       377 us, without the packet's own words. Behind a jumbo it is 9,410
       words, or 302 us, so the ordinary wait fits two idle admissions
       (296.9 us) but not three (348.7 us).
     - minor
     - Figure and count corrected in the specification.
     - arithmetic only
     - arithmetic
   * - V9
     - Ethernet 0 sends two jumbo packets for link 5, then a 1,518-byte
       multicast for {link 4, link 5}, then a 64-byte frame for idle link 4.
       The multicast is a candidate only after the two jumbo packets, and
       the small frame starts about 195 us after its last byte (273 us
       with a jumbo multicast), against the stated 108 us.
     - minor
     - The figure now counts the source's queued traffic for the
       multicast's other destinations, then the multicast's wait, then its
       time on the link. The conflict itself stays open against the 3 us.
     - tb_unit_multicast_then_idle (listed miss)
     - arithmetic; conflict open
   * - V10
     - A board frees one 64-word unit every 39 us, so its credit limit never
       stands still for 40 us and it meets the stall rule, while a jumbo
       frame waits about 1.4 ms for its 36 units. The wait bound assumed
       that every healthy destination drains at its own pace.
     - minor
     - None. The specification now states the assumption and that the
       bounds do not hold for such a board. A minimum credit rate for the
       boards was not added to the link protocol.
     - no test
     - open
   * - V11
     - Ethernet 0 and Ethernet 3 each send a 9,216-byte unicast to idle
       link 4, with last bytes in the same cycle. One starts about 93.3 us
       late. A board packet that completes about 0.1 us after an Ethernet
       unicast can also take the link first.
     - minor
     - None. No rule meets the 3 us for both packets. The specification
       records the case, its arithmetic and the reading we use (the link is
       idle, with nothing granted to it or waiting for it, at the packet's
       last byte), which has not been agreed. Grants are not ordered by
       arrival.
     - no test
     - open
   * - V12
     - The link protocol said that the source engines age only multicasts,
       so a board's unicast has no bound, while the specification requires
       every oldest candidate to age. Its bound figures left out sets that
       contain a link.
     - minor
     - The link protocol now agrees with the specification and the RTL
       (every oldest candidate ages) and gives 433 and 766 us, 4.4 and
       8.8 ms, and no bound with two links or more.
     - core bench aged_unicast and res_lag
     - wording
   * - V13
     - The latency budget left out the offer rotation over a source's
       other queues (48 cycles, 533 ns) and the final pick among the
       winners (12 cycles, 133 ns), and counted a read-port turn.
     - minor
     - Both rows are added, with a row for a walker step already under way
       (267 ns), for 1,713 ns in all with the output registers. The granted
       transfer issues its first word in the cycle after the grant, so the
       read-port turn is 0, and the note on a shared read port was
       replaced, since the link egress is cut-through. With the turn's row
       (P2) and the longer policing row the budget is now 2,060 ns.
     - arithmetic only; the added rows are not measured
     - arithmetic

Review of the reservation hand-off
----------------------------------

The rule that passes the reservation from one aged holder to the next (the
next holder is picked every cycle and reserves in the cycle after the
release) was read against the requirements and the specification alone
(Ageing and reservation, Admission to a reserved destination, Wait bound,
Latency), apart from its design. Each case below was worked through that
rule first and then checked against the scheduler RTL, the ageing and holder
logic of both source engines, and the specification's arithmetic. A case
"holds" where the rule and the RTL handle it, and is "open" where a fault
remains, marked "wording" or "arithmetic" where only a statement or a figure
of the specification is wrong. No RTL and no part of the specification was
changed.

Two core bench cases were written from the specification for this review.
The bench of cb52147 (the RTL of fe2a891) was built with the command of make
core-unit, and its 25 cases were run with that target's verdict script, one
or two at a time. Twenty-four passed, among them res_tenure (port 8 granted
6 cycles after it took the reservation, and no cycle without a holder
between port 8 and Ethernet 0) and the new res_tenure_alone. The new
res_handoff_bound failed and is listed as a miss (H1). A copy of the bench
built with the scheduler of 52ceb3f, before the hand-off change, fails
res_tenure_alone (two cycles without a holder, and Ethernet 0 granted
Ethernet 3 seven cycles after the tenure ran out) as well as res_tenure and
res_handoff_bound. In another copy, whose scheduler holds the short-packet
bound at 0 for five cycles after every take-over, res_handoff_bound passes
(port 8 granted 6 cycles after the hand-off), and so do res_tenure,
res_tenure_alone, res_lag, res_fit_each, res_in_flight, res_fresh_race and
aged_pair. That change is a trial only and is not in the RTL, and the other
cases were not run with it. The scheduler model, the out-of-context runs,
lint and the top-level tests were not run, and no case below was tried at
the top level.

The hand-off was later mended in the scheduler (542d488) by the rules that the
specification now gives under Ageing and reservation and Admission to a
reserved destination. A picked source takes over even if its candidate has
been granted since the pick, L is taken as 0 for five cycles after the
reserved set changes, and no request checked before another source took
over is granted after it. The rows below give their status on that RTL, from
the runs in runs/reservation_handoff.md.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - H1
     - Ethernet 2's aged multicast for {Ethernet 1, link 1, Ethernet 3}
       holds while Ethernet 1 takes a 2,000-word transfer that does not
       move, and link 1's egress is full with no transfer running. Port 8's
       1,250-word unicast for Ethernet 3 never fits a reserved destination,
       and Ethernet 0's 16-word packet for {link 1, Ethernet 3} finds no
       room at link 1, so both age. When the tenure runs out, port 8 holds
       {Ethernet 3}, on which no counted transfer runs, so L is 0 and
       nothing may be admitted. The scheduler builds L through its
       four-level tree and a register from the reserved set of five cycles
       earlier, so in the first five cycles of port 8's hold it compares
       requests with 1,984 words, the bound of Ethernet 2's set. Ethernet
       0's packet is granted Ethernet 3 six cycles after the hand-off, and
       port 8 only after 39 cycles. In the router a tenure runs out in the
       two-link conflict, and the bench stands in for it with an Ethernet 1
       that takes no words. A release by a flush of the holder's source
       meets the same stale bound.
     - minor
     - Fixed. For five cycles after another source takes over, or after a
       port of the reserved set goes down, the scheduler takes L as 0,
       which the specification now states. A short packet that the rule
       would admit can thereby wait up to five cycles longer. Without the
       fix such a packet could have up to 1,024 words on an Ethernet
       destination or 256 on a link, and the new holder waited for its
       transfer.
     - core bench res_handoff_bound
     - closed, res_handoff_bound passes (542d488): port 8 is granted 6
       cycles after it takes over, Ethernet 0 after port 8's transfer
   * - H2
     - Ethernet 2 holds in the two-link conflict, and port 8 is next in
       line. Port 8's aged unicast, whose set lies outside Ethernet 2's, is
       granted in the cycle before Ethernet 2's tenure runs out, so the pick
       is no longer aged at the release. No set is reserved in the following
       cycle, and Ethernet 0, aged third in line, reserves one cycle later.
       A request checked in that cycle passes the reservation on Ethernet
       0's free destinations, and a 1,000-byte unicast granted there makes
       Ethernet 0 wait about 270 cycles for it, as res_tenure did before
       the change. The specification calls this lapse two cycles, and the
       RTL leaves one. The specification also says that such a grant can
       meet only a release by tenure, but it can equally meet a release by
       the holder's flush.
     - minor
     - Fixed. A picked source takes over even if its candidate has been
       granted, or its flush has ended, since the pick, and releases in the
       next cycle. The reservation therefore passes from holder to holder
       with no cycle between them as long as some source was aged in the
       cycle before the release. The extra hold is one cycle on a set that
       the picked source's own transfer keeps busy.
     - read in the RTL; no bench case times a grant into the cycle before
       a release
     - fixed, not tested
   * - H3
     - Port 8's aged unicast for Ethernet 3 is next in line while Ethernet 2
       holds {link 3, link 4} in the two-link conflict, and Ethernet 3's
       last transfer ends three cycles before Ethernet 2's tenure runs out.
       Ethernet 0's 1,000-byte unicast for Ethernet 3 passes the reservation
       check against Ethernet 2's set, which does not hold Ethernet 3, and
       can win Ethernet 3 at its round-robin pointer in the first cycles of
       port 8's hold. The
       specification says that nothing is granted on a set that is free at
       the release, but the reservation is checked once, six cycles before
       the grant. A request checked in the old holder's last cycle can
       therefore be granted in the sixth cycle of the new hold, and with H1
       the new set is safe from the twelfth.
     - minor
     - Fixed. When another source takes over, the final pick grants
       nothing in the new holder's first cycle and stage D lets no request
       into the safe set in the next four, so every request granted in a
       hold was checked against that holder's set. The requests dropped
       this way are offered again. Every hand-off to another source thus
       pauses all grants for five cycles, and a request that was in flight
       is checked again a few cycles later, or after its engine's rotation
       if the engine moves on to its other queues first.
     - read in the RTL; res_tenure and res_handoff_bound pass with it, but
       neither has a request in flight at the hand-off
     - fixed, not tested
   * - H4
     - A holder whose set is free at the release is said to be granted
       within 13 cycles of it. An Ethernet holder whose aged candidate is
       not on offer sees its holder flag through a register, offers the
       candidate alone, and its request reaches the scheduler four cycles
       after the take-over, and the grant follows six cycles later. Up to
       twelve winners on disjoint sets can go first at the final pick, for
       about 23 cycles (0.26 us) after the release.
     - minor
     - The bounds carry 0.2 us for this step, and 0.26 us changes none of
       their rounded figures. The 13 cycles hold when the candidate is
       already on offer and no other winner is ahead, as in res_tenure
       (6 cycles).
     - res_tenure for the short case only
     - open (arithmetic)
   * - H5
     - Ethernet 2's multicast for {Ethernet 1, Ethernet 3} reaches its
       tenure while Ethernet 1 is busy, and link 5's aged multicast for
       {Ethernet 1, link 4} takes over in the next cycle. A 64-byte frame
       of Ethernet 0 for idle link 4 has its header read in the hand-off
       cycle.
     - none
     - The idle-link rule is unchanged. The scheduler registers the open
       links from the same reserved set as the reservation check, one cycle
       ahead of the stage that uses them, so the frame is judged against one
       holder's set. With Ethernet 1 busy it is admitted under link 5's
       reservation, and the 1,713 ns budget stands. When the new holder's
       whole set is free, the frame waits for the holder's transfer, as
       before the change (V11).
     - no test of a hand-off beside a latency measurement
     - holds
   * - H6
     - The wait bounds were recomputed with no cycle between holders. A
       holder whose set has no link is granted within 433 us and one with a
       link within 766 us, 4.4 and 8.8 ms behind twelve others. Behind
       twelve holders in the two-link conflict the figures are 9.2 and
       9.5 ms, and the specification's example behind one such holder
       takes 1.2 ms.
     - none
     - The figures agree with the specification. They never depended on
       the cycles between holders, because anything granted in them is a
       counted transfer that C already covers. H1 to H4 move none of them.
     - arithmetic only
     - holds
   * - H7
     - Ethernet 2 holds in the two-link conflict for its whole tenure.
     - none
     - The count restarts at every take-over, also when a source takes the
       reservation again, and the holder keeps it for exactly 65,536 cycles
       (728.2 us).
     - res_tenure, res_tenure_alone
     - holds
   * - H8
     - Ethernet 2 holds, and port 8, port 11 and Ethernet 0 are aged. Port
       5 ages one cycle before Ethernet 2's release.
     - none
     - The pick is the first aged source after the holder in number, made
       from the previous cycle's aged candidates, and each take-over moves
       the pointer to the new holder. Port 5 takes over, then port 8, port
       11, Ethernet 0 and Ethernet 2. An aged candidate waits for at most
       12 other reservations.
     - res_tenure (order of three holders)
     - holds
   * - H9
     - Board link 2's in-order engine has the next aged candidate when the
       holder releases.
     - none
     - The in-order engine offers its one packet every cycle and has no
       holder input. The scheduler exempts the holder's own requests from
       the reservation from the first cycle of the hold, so the packet is
       granted as soon as its set is free. Both engines clear their aged flag
       in the cycle after a grant, so two aged candidates never leave in
       the same cycle by grants.
     - no test (the core bench runs only full engines)
     - holds
   * - H10
     - The holder's source buffer is reset, or a port of its set goes
       down.
     - none
     - An engine in a flush withdraws its request at once but clears its
       aged flag only when the flush ends, at least eight cycles later, so
       the set stays reserved that long with nothing to grant. The next
       holder then takes over in the following cycle. A picked source in a
       flush can likewise take the reservation for those cycles. The
       reserved set is ANDed with the port-up mask every cycle and at the
       take-over, and a holder with no port up reserves nothing and is
       dropped at its grant, which releases.
     - src_reset and dest_down, neither with a holder
     - holds
   * - H11
     - Ethernet 2's aged multicast is granted in the cycle before its tenure
       runs out, or in the tenure's last cycle.
     - none
     - In the first case both releases fall in the same cycle and the next
       holder takes over in the one after. In the second, if no other source
       is aged, Ethernet 2 takes the reservation again for one cycle, on a
       set that its own transfer keeps busy, and then releases.
     - no test
     - holds
   * - H12
     - Ethernet 2's tenure runs out while it is the only aged source, and
       Ethernet 0's 1,250-word unicast for Ethernet 3, in Ethernet 2's set,
       was committed 1,000 cycles before and has not aged.
     - none
     - The pick wraps round to the holder itself, which reserves again at
       once with a new tenure, so no cycle is left without a holder and the
       unicast is not granted. A source that ages in the cycle of the
       release is not in that pick and waits behind the renewed hold.
     - res_tenure_alone, which fails with the old pick
     - holds

Review of the release 2 plan
----------------------------

The plan for policing on Ethernet ingress and the fair service of a freed
link was read against the requirements and the router's specification as
built, apart from its design. Nothing was run for the review itself; the
tests named below were written afterwards from the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Minimum frames at the shortest accepted gap end 74 clk_eth cycles
       apart, and the next frame's first word is written about 33 cycles
       after the last FCS byte. A verdict that takes 40 cycles finds that
       word inside the open packet.
     - serious
     - The bucket is read at byte 47, after the CAM search, and refilled
       while the frame arrives. The verdict is given at most 16 cycles
       after the last byte (14 measured), and the receiver no longer takes
       the ingress buffer's three not-ready cycles after a commit as a lack
       of room, which had turned every minimum frame after a late commit
       into a drop.
     - tb_police_min_gap, with a mixed-size phase at the shortest gap
     - closed, tb_police_min_gap passes (CI set at 7827d77)
   * - P2
     - Link 4 frees in cycle t. Board link 5's in-order engine requests link
       4 every cycle and is granted by about t+5, while Ethernet 0's engine
       sees the free at t+1 and its request is checked at about t+4, when
       link 4 is taken again. This repeats at every free, so offers alone
       leave Ethernet 0 served last.
     - serious
     - Each Ethernet engine reports its queues headed by a unicast. For 24
       cycles after a free, a destination that is not reserved is held for
       the first waiting source at or after its pointer, an in-order source
       waiting through its request. Requests from sources after an Ethernet
       turn holder are held back, and its engine offers that queue first.
       The latency budget carries the 24 cycles (267 ns).
     - in-order engine bench fair_link (Ethernet 0 passed over up to 47
       times in a row before the change, at most once with it); scheduler
       model sched_fair and sched_fair_three with the fairness check, and
       sched_fair_no_turns and sched_fair_no_hold, which must fail;
       tb_r1_rate at four alignments of the Ethernet streams (one packet
       lost at two of them before, none after); core bench turn_pointer
       (three Ethernet sources waiting for link 2 behind held links are
       served in pointer order) and turn_lapse (a source's third turn at
       once lapses, and the destination then goes to the other waiting
       source). Both were written for the first form of the turn and fail
       with the turn tied off. A third case of that form, turn_fresh,
       required a fresh unicast to pass another source's turn. The turn
       as built holds a fresh unicast back like any request, and the
       latency budget carries one turn, so that case no longer applies
     - closed, fair_link and the model runs pass (4c369c2, 316f359),
       tb_r1_rate passes at four alignments on 316f359, and turn_pointer
       and turn_lapse pass (542d488)
   * - P3
     - Ethernet 0 commits A for {link 5}, then B for {link 4, link 5}. Both
       links free together, the engine offers the head of queue 4, which is
       B, and B is granted ahead of A on link 5.
     - serious
     - An engine offers out of its rotation only the head of a queue that
       is a unicast, which is a candidate, since it is in no other queue.
       A multicast candidate is not counted as waiting.
     - core bench turn_order (20 rounds of the case, B never ahead of A,
       and failing on a planted engine that offers a non-candidate);
       scheduler model sched_fair_jump_any, which offers the oldest packet
       for the destination and must fail on order; the order check of
       every top-level test
     - closed, turn_order passes (4c369c2) and sched_fair_jump_any fails
       as it must (316f359). turn_order passes on the RTL before the turn
       as well, so only its planted fault shows that it reaches the case
   * - P4
     - A bucket is read at t+2 for a frame ending at t and written back at
       t+34. A depth write at t+20 fills it, and the write-back leaves 88
       tokens under the new depth, so 40 frames are dropped that the model
       passes.
     - serious
     - A control or depth write to the bucket being decided is held until
       the decision span ends. Every other access lands as soon as the
       bucket memory allows. The model is given the cycle in which each
       write lands.
     - tb_police_writes (held 9 to 55 us behind a jumbo), tb_police_write_landing
       (other writes land 2.0 us after they are sent)
     - closed, both pass (6173084)
   * - P5
     - At 64 kb/s a bucket gains 6.4e-5 bytes per cycle, so a babbler
       decided every 84 cycles gains 0.0054 bytes per frame, which whole
       bytes would round to nothing.
     - medium
     - Tokens carry 20 fraction bits, the width of the rate's fraction.
     - tb_police_rate_lowest (R = 67, error -0.0072% over three passes),
       tb_police_rate_highest (R = 724,016 passes every frame, R = 362,008
       within 0.0001%), the reference model's policer unit tests
     - closed, tb_police_rate_highest and the model's tests pass, and
       tb_police_rate_lowest passes on the present policer (``make tb-one``
       at e010eaa, -0.0072% as before)

Review of the policing specification
------------------------------------

The specification's policing section, its counters and the policer's
registers were read against the requirements, the plan and its review,
apart from their writing, with concrete cases worked by hand. The text was
changed for each finding before the tests were written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Q1
     - A frame that never ends (RX_DV held with a good clock) kept every
       policer write waiting for ever, and a write held past the bridge's
       time-out stalls the telecommand that made it.
     - serious
     - A decision span ends at the write-back, when the frame is known to
       fail (receive error, lost clock, byte 9,216) or at an Ethernet reset,
       so it lasts at most 73.5 us, inside the bridge's 81.9 us.
     - tb_police_writes holds writes 9 to 55 us behind jumbos; no test
       sends a frame that never ends
     - fixed, tb_police_writes passes; open for the endless frame, which no
       test sends
   * - Q2
     - With every access held behind a decision, one telecommand writing 64
       bucket words under jumbo traffic takes up to 4.7 ms.
     - medium
     - Only a control or depth write to the bucket being decided is held.
       Every other access waits only for the bucket memory, at most 40
       clk_eth cycles as worked from the RTL (interface, section Policer),
       where the specification gives 24.
     - tb_police_write_landing, which checks landings 2.0 us after the
       telecommand and not the wait in cycles
     - closed for the hold, tb_police_write_landing passes; the bound in
       cycles is open, not measured, and the specification's 24 is short
   * - Q3
     - The housekeeping copy time was that of the 868-byte packet.
     - medium
     - 233 control cycles (4.7 us) for 932 bytes.
     - tb_unit_discretes_housekeeping checks the 932-byte packet; the copy
       time is worked out, not measured
     - closed, tb_unit_discretes_housekeeping passes (``make tb-one`` at
       e010eaa, 417 s)
   * - Q4
     - A bucket at R = 0 refills to its depth after 2^32 idle cycles,
       against the text "never refills", and a 524,287-byte bucket at
       R = 67 gets 91% more than its rate after such a time.
     - medium
     - The rule is stated as built: a bucket idle for 2^32 cycles or more
       reads as full whatever its rate, with both examples.
     - tb_police_wrap_32, tb_police_wrap_33, the model's idle cases
     - closed, all pass
   * - Q5
     - The control reset cleared every enable, against the plan's
       settings kept through every reset, so policing stopped after a loss
       of PLL A lock.
     - medium
     - Settings, entry buckets and drop counters are kept through the
       control reset, which fills every bucket.
     - the model's control reset case; no top-level test resets the
       control domain with policing on
     - fixed, the model's case passes; open at the top level, where no test
       resets the control domain with policing on
   * - Q6
     - A write that reaches the port 1 cycle after byte 47 is at the pins
       lands before the refill instant.
     - minor
     - The boundary is stated from the refill instant.
     - tb_police_writes
     - closed, tb_police_writes passes
   * - Q7
     - t - S was not stated modulo 2^33.
     - minor
     - Stated, and the model is given unwrapped cycles.
     - tb_police_wrap_32
     - closed, tb_police_wrap_32 passes
   * - Q8
     - A scan that reads a stamp before a write-back and sets the full
       flag after it makes the next frame read a full bucket.
     - minor
     - The scan never acts on a bucket between its read and its write-back.
     - tb_police_wrap_33 (scan engaged); the race itself is not aimed at
     - fixed in the RTL, whose scan starts only outside a decision span and
       gives way to a refill; tb_police_wrap_33 passes, and the race is
       open as a test
   * - Q9
     - A frame refused as not ready or disabled had no place in the check
       order, the latency figures predate the longer policing row, the
       model could not check the entry it was not given, and P5 cannot be
       shown at line rate with minimum frames.
     - minor
     - Not ready and disabled are part of no room, the row is named as
       unmeasured, the model is given the entry, and the highest binding
       rate for minimum frames (R = 724,016) is used.
     - tb_police_rate_highest
     - closed, tb_police_rate_highest passes

Found while testing the policer:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Q10
     - The specification puts the refill instant at most 48 ns (the first
       row of the latency budget) after byte 47 reaches the pins. The
       receive path before the frame handler (input registers, two capture
       stages, the LUT RAM FIFO and its pointer crossing) takes about 9
       clk_eth cycles, so the instant comes 68 to 76 ns after, and the
       write-back 188 ns after the last byte against 176 ns.
     - minor
     - None yet. The 3 us latency is not at risk (0.879 us at worst in
       tb_police_babbler), but the first budget row is short by about
       3 cycles.
     - tb_police_delays
     - open, listed miss
