Design of the atomic flow tracker
=================================

The atomic flow tracker (AFT) sits beside the scheduler of the queue manager. For every atomic event that the scheduler hands to one of the 256 consumer ports, it decides which port owns the event's flow and appends the event to that port's history list. When the port completes the event, the tracker releases the flow and returns the queue credit. What is seen at the ports is specified in *Interface of the atomic flow tracker*, which we call the interface below. This document describes how the block is built and derives its sizes and margins.

``aft_top`` holds four identical hardened slices of ``aft_slice``, placed as ``u_slice0`` to ``u_slice3`` from west to east. Each slice owns a quarter of the 4,096 slots and a quarter of the 256 ports. Because a flow's slot and its owner port are chosen independently, most events touch two slices. The slot's slice takes the decision and the port's slice keeps the history list. The top steers requests and completions to their slices and carries grants, popped slots and credit reports between them. The block is built on ASAP7 with RVT and LVT cells only and closes at 800 MHz at the SS corner (0.63 V, 100 C).

==========  =========  ==================================================================
clock       period     what it clocks
==========  =========  ==================================================================
core_clk    1.25 ns    everything except the write side of the flit crossing
mesh_clk    1.0 ns     flit input register, FIFO storage and write pointer, credit return
==========  =========  ==================================================================

The two clocks are asynchronous to each other. In scan shift both run at 10 ns.

Slots and ports
---------------

The flow hash, the slot and the slot's slice, bank, word and half are defined in the interface, section "Slot of a request". The slice takes the lowest slot bits and the bank the next two. Consecutive slots of a queue therefore spread over the four slices first and over the banks second. A queue with a mask of 15 already reaches all sixteen slot banks of the block.

As an example, flow 0x1234567 in a queue with base 0x100 and mask 0x0FF hashes to 0x752 and lands on slot 0x152 (338). That is slice 2, bank 0, word 10, high half. If the candidate is port 45, its slice is 1 and its record 11 (slice = port[1:0], record = port[7:2], as in the interface, section "Slice boundary"). The decision is taken in ``u_slice2``, and if the event is granted to port 45 its history entry is written in ``u_slice1``.

A slice holds 2,048 history entries, shared by its 64 port records. Each port's list is a ring from its base over its size, and entry addresses wrap at 2,048. The entry address places the entry as follows.

==============  ========  ======================================================
entry bits      selects   note
==============  ========  ======================================================
e[1:0]          bank      consecutive entries of a list fall in consecutive banks
e[3:2]          quarter   16-bit field of the 64-bit word
e[10:4]         word      0 to 127
==============  ========  ======================================================

For port 45 with base 256, the sixth entry of its ring (e = 261) is in bank 1, word 16, quarter 1. Two appends to one port in one cycle therefore always go to different banks.

Memories
--------

The block holds 34 macros, each behind a wrapper (``aft_sp_ram`` for the single-port macro, ``aft_tp_ram`` for the two-port one).

=====================  ==============================  =====  =================  ===================================================
memory                 macro                           count  where              organisation
=====================  ==============================  =====  =================  ===================================================
queue configuration    ``fakeram7_256x32``, 1RW        2      top, west end      one 32-bit word a queue, one copy a request lane
slot table             ``fakeregfile_128x64``, 1R1W    16     four a slice       one bank each, 128 words, two 32-bit slots a word
history lists          ``fakeregfile_128x64``, 1R1W    16     four a slice       one bank each, 128 words, four 16-bit entries a word
=====================  ==============================  =====  =================  ===================================================

A slot entry holds the owner port (8 bits), the inflight count (8 bits), the queue that pinned it (8 bits) and parity. A history entry holds a 12-bit slot number and parity. A configuration word holds the slot base (12 bits), the slot mask (12 bits) and the inflight limit (8 bits), which fill its 32 bits.

``fakeregfile_128x64`` has a per-bit write mask (``wmask_in[63:0]``, active high). A slot write enables only its 32-bit half, and a history append only its 16-bit quarter. No write reads the word first, and none writes back a stale copy of its neighbours. This matters because neighbours are often in flight together. Slots 0 and 16 share word 0 of bank 0 in ``u_slice0``. If a request pins slot 0 and a request for slot 16 reads the word one cycle later, before slot 0's write, a whole-word write of slot 16 would put back slot 0 unpinned. In the same way, entries 0 and 4 of a list share a word, and appending entry 4 must not touch entry 0 before it is popped. The configuration macro has no mask and needs none, since each of its words belongs to one queue and is always written whole.

The platform ships no usable behavioural model of the two-port macro, and we write the models of both wrappers from the macros' Liberty. Where the pipeline reads a word in the cycle in which it is written, it forwards around the read, and nothing depends on what the macro returns in that case.

Both macros have a typical Liberty view only (0.7 V, 25 C). Sign-off derates them by 10% at every corner, which puts read data 240 ps after the clock edge (218 ps typical) and the input setup at 55 ps. Figures that rest on the macros are therefore estimates. This covers the SRAM-launched stages, the block's Liberty views and the macro power.

Request pipeline
----------------

Edges are counted from the edge that accepts the request (E0).

====  =============  ===========================================================================
edge  where          what is registered
====  =============  ===========================================================================
E0    top, west      request at the north pins (the accepting edge), configuration macro read
E1    top, west      slot, limit, queue, candidate and age, the queue's inflight count
E2    top            limit check, reservation and arbitration, request register of the slot's slice
E3    slice, north   request input register
E4    slice          slot table bank read
E5    slice          decision and new entry, forwarded from E5 and E6
E6    slice          response and grant output registers, masked slot table write of E5's entry
E7    top, west      response output register at the north pins
E8    scheduler      response sampled
====  =============  ===========================================================================

Each lane reads its own configuration macro at the accepting edge, addressed from the queue field at the pins. The slot and its slice are therefore known in the E0 cycle, and E1 registers them with the rest of the request. This wins back the cycle that the slice's output registers at E6 cost, so the latency without contention is eight cycles against the scheduler's nine, and no stage is spare. A request that stays at E0 copies its word from the macro's output, because the next read replaces it.

The long trips between the west end of the strip and ``u_slice3`` (E2 to E3 and E6 to E7, about 400 um each) get no repeater stage, because buffered M6 or M7 covers that distance in about 200 to 330 ps at SS. Any stage added later goes on the paths of all four slices alike. Each slice then keeps the same latency, and responses and grants stay in order.

The E2 arbiter serves at most one request a slice in each cycle. A request that waited goes ahead of a newer one, and lane 0 goes first only between requests of equal age. Each lane has a skid entry at E0 and a wait queue of three entries behind E1, which holds a request that lost the arbitration and every later request of its lane. Ready comes from a register and looks one cycle ahead, so it falls while the lane is behind and when the next cycle's arbitration will make the lane wait. A configuration write takes one edge of both configuration macros, and both lanes take no request at that edge.

The queue's inflight count is read as the request leaves E0 and registered at E1 together with the reservations of that cycle. It is checked against the limit from the configuration word in the E1 to E2 stage (see "Queue inflight counts"). When both lanes carry requests of one queue in one cycle, the second in arbitration order is checked against the count that includes the first's reservation. The outcome reaches the slice as ``req_limit``.

The decision loop (E4 to E5) is the critical path of the slice. The bank's read data arrives 240 ps after E4. We then select the newest copy of the entry among the read data and the results registered at E5 and E6, check parity, compare the stored queue with the request's, choose the room bit, and form the new entry, which E5 registers and feeds back to the next cycle's select. The forward compare uses the whole slot number, which keeps a request for slot 16 from picking up slot 0's result in the same word. The write at E6 uses E5's register and the half's mask. A result is thus visible to a request one cycle behind through the E5 forward, two cycles behind through the E6 forward, and three or more behind through the macro.

The room bit is the owner's when the slot is pinned after forwarding and merging, and the candidate's when it is not. Both come from the same ``room_in`` sample. The candidate's bit is selected in the E4 to E5 stage in parallel with the bank read and is ready long before the bank data, so the loop adds only the owner's 256-way select and a 2:1 choice on whether the count is zero. No stage is spare for the room check, so the loop must close at SS as it stands.

Completion and history paths
----------------------------

A grant leaves the slot's slice from its E6 register, passes one register in the top and reaches the ``app0`` or ``app1`` register of the port's slice at E8, with the same latency from every slice. On the edge after the app register the port's slice assigns the tail and counts the entry in the record's occupancy. Each record keeps the last entry of its ring (base + size - 1, modulo 2,048) from its configuration write, so no adder sits between the record select and the tail update. The assigned entry is staged for one cycle and then joins the slice's write buffer, where it waits until its bank's write port is free.

Appends are never back-pressured, because a list must keep the order in which the scheduler saw the responses, and the lanes are never stopped for the buffer. The buffer instead holds the worst backlog, 68 entries in fixed slots shared by the four banks (see "Sizes and margins"). In each cycle each bank writes its waiting entry in the lowest slot, and new entries take the lowest free slots. The banks may write in any order, because no entry address is in the buffer twice. A pop that finds its entry in the buffer takes it from there, and a ring reuses an address only after the entry there has been popped.

A completion is read from the crossing FIFO and steered to its port's slice, one completion a slice in each cycle. A flit whose two completions name ports of one slice sends the second a cycle later.

====  =============  ===========================================================================
edge  where          what is registered
====  =============  ===========================================================================
C0    top, east      flit in the core-side head register
C1    top            completion issued to its port's slice (``cpl_valid``, ``cpl_rec``)
C2    slice, north   completion input register
C3    slice          select register: head and occupancy selected (64-way), empty check, head advanced
C4    slice          history bank read, write buffer lookup
C5    slice          pop register: popped entry, from the write buffer if not yet written, parity check
C6    top            popped slot registered and steered to its slot's slice (``dec0``, ``dec1``)
C7    slice          decrement input register
C8    slice          decrement in its bank's queue
====  =============  ===========================================================================

A completion thus reaches a decrement queue seven edges after the top issues it. A completion on an empty list pops nothing and gives a cause 01 report from the port's slice. The slice does not know its own position, so it puts the record in bits 7:2 of the report's queue field, and the top writes the slice number into bits 1:0 as the report enters its queue. A history entry with a parity error is popped and gives a cause 11 report in the port's slice. Every other popped slot is decremented in its slot's slice, which gives the report.

Decrements
----------

A slice keeps four decrement queues, one for each slot bank. Each bank's head sits in its own register, so the slot table sees four registered candidates, and the other entries of all four banks wait in a shared pool in arrival order. In each cycle the slice issues at most one decrement, the oldest waiting one on a bank that the cycle's request does not use. A decrement on the same slot as the request merges with it into one read-modify-write, with the decrement applied first. A decrement runs through the same E4 to E6 stages as a request and shares its forwarding, so a slot written in one cycle is seen by either stream in the next. At zero the slot unpins. A decrement of a zero count gives a cause 10 report and leaves the count at zero.

A head's wait counts the cycles in which it is present, not issued and ``cred_stop`` is low. When the wait reaches eight (``DEC_HOLD_WAIT``) the slice raises ``dec_hold`` for one cycle, and the top's E2 arbiter then holds the next request for that slice for one cycle, which frees the bank. The wait restarts at zero while ``cred_stop`` is high, because a freed request slot is of no use then, and a new hold must follow. Two holds never come in consecutive cycles, so the top never holds one request twice, and a head that reaches its wait right after another one raises its hold a cycle later.

The wait is eight cycles and not two because spread traffic makes two-cycle waits common. Each hold costs a lane one cycle of its rate, and with a two-cycle wait the holds alone would pull the sustained request rate under 2.0. Eight-cycle waits are rare in spread traffic, and the bound still releases a decrement that requests keep locked out (a refused flow that reads one bank in each cycle, for example).

A decrement at the head of its queue is issued at most 12 cycles later than it would be with its bank idle. It waits eight cycles, one more when another bank's hold came in the cycle before, and three while ``dec_hold`` passes the top's register and the empty E2 register and the freed slot reaches E3. The pipeline model gives the same bound without the delayed hold, threshold + 3 = 11.

A slice raises ``cpl_stop`` when one of its decrement queues could overflow. It counts every popped slot that can still arrive once the top has stopped, because in the worst case two decrements a cycle land on one bank while that bank drains one a cycle or less. The margin is derived under "Sizes and margins". The slice also raises ``cpl_stop`` while ``cred_stop`` is high, because the pop path never stalls and makes cause 01 reports of its own.

Credit reports
--------------

Every completion gives one credit report, from the slot's slice (causes 00, 10 and slot parity 11) or from the port's slice (causes 01 and history parity 11). A slice sends at most one report a cycle. The top keeps one report queue for each slice, east of the centre of the strip, and its merge sends two reports a cycle onto the credit lanes whenever two or more are waiting, even when both come from one slice's queue. Lane 0 takes the head of the first non-empty queue from a rotating start and lane 1 the head of the next one, or else the second entry of the same queue. The start moves past the last queue served, so a non-empty queue is served at least every second cycle. Completions arrive at two a cycle and the lanes have no back-pressure, so a cycle in which the merge sends fewer than two while two wait is lost for good. The queues would then grow until pops stop, and the completion rate would fall under 2.0. Reports for one slot come from one slice's queue in the order of their decrements, and the merge keeps that order.

When a report queue's free entries fall to its margin, the top raises ``cred_stop`` to its slice. The slice then stops sending reports and issuing decrements and raises ``cpl_stop`` at once, and the top stops taking completions from the FIFO. The FIFO stops returning credits, and the mesh stop holds its flits. Nothing is dropped anywhere along this chain.

Queue inflight counts
---------------------

The inflight limit applies to a queue's total events in flight, over all its slots and all four slices. The top keeps one 8-bit count for each of the 256 queues in flops (2,048 flops). A request reserves one unit when it passes the limit check at E2. The unit is released when the response leaves with a refusal for room or error (``rsp_release`` from the slice) and when a cause 00 report for the queue leaves on a credit lane. A request refused at the limit reserves nothing. A count can take two reservations and four releases in one cycle, and updates of one queue in one cycle are summed before the write. The check at E2 may see releases a cycle or two late, within the bounds that the interface gives in "Queue inflight count".

A count only grows when it is below the queue's limit, and the limit is at most 255, which makes eight bits enough. A slot's count is at most its queue's count, and the slot entry's 8-bit count cannot wrap either. The releases come from the merge east of the centre while the counts sit at the west end, and that trip may take an extra register.

The releases leave registers at the start of the cycle, while the reservations come from the limit check late in it. Each count is therefore updated in two steps. The cycle's releases are first taken from the count's low three bits, which gives a signed result between -4 and 7 (``aft_count_release``). The reservations then only finish the update (``aft_count_array``): they set the new low bits, and a carry or borrow out of the low bits steps the high five bits by one. The step uses prefixes of the high bits that the flops give directly, so a reservation passes only a few levels before the count's flops. A count that the releases would take below zero stops at zero and then takes the cycle's reservations. For example, a count of 9 (high bits 1, low bits 1) with three releases and one reservation has low bits 1 - 3 + 1 = -1. It borrows from the high bits and becomes 7.

Sustained rates
---------------

"Spread" means that in each cycle the two requests fall in different slices and the two completions name ports in different slices. "One slice" means that all requests and completed events fall in one slice, with the requests of consecutive cycles on the banks in turn. With random banks a cycle whose waiting decrements are all on the request's bank loses its decrement slot.

==========================================  ==============  ======================  ===========================================
resource                                    per cycle       needed, spread          needed, one slice
==========================================  ==============  ======================  ===========================================
request lanes                               2               2                       1
slot table bank, read and write port        1 each          one op a slice          1 request and 1 decrement, different banks
history write ports (through the buffer)    4 a slice       0.5 a slice             1
history pop stage                           1 a slice       0.5 a slice             1
completions from the FIFO                   2               2                       1
credit lanes                                2               2                       1
==========================================  ==============  ======================  ===========================================

Because decrements queue per bank, a slice that takes a request and a decrement in each cycle still sustains one of each. The slice's decrement slot goes unused only when every waiting decrement is on the request's bank. One flit a core cycle is 0.8 flits a mesh cycle, which the crossing carries (see "Sizes and margins").

Contention and the latency bound
--------------------------------

Without contention the latency from E0 to E8 is eight cycles. Two things add cycles to a request. A request waits a cycle when the other lane takes its slice first, and it waits a cycle when a decrement hold takes the slice's request slot. When the two lanes address different slices there is no lane wait, a request meets at most one hold, and the bound is 9.

Because ready comes from a register, each lane can take two requests before the first one's slice is known at E0. With both lanes on one slice a request can therefore wait behind its own lane's earlier request as well as behind the other lane's, which gives up to 10 without holds and up to 12 with them. The interface, section "Latency", gives these bounds.

The workload run keeps both requests of a cycle in different slices, and its ``decision_latency_max_cycles`` must be at most 9. The single-slice run can reach 12 and is judged on its rates only.

Clocks, resets and the crossing
-------------------------------

``core_clk`` enters at the middle of the south edge, and its tree feeds the four slice clock pins along the south margin and, up the middle channel, the strip. ``mesh_clk`` enters at the east end of the north edge and clocks only the write side of the crossing, a small tree beside its pin. Register groups that load rarely (a port record, a queue's count, a FIFO row, queue entries) are clocked through ``aft_clock_gate``, whose test enable is ``scan_en``.

Both levels count their port budgets from the mean clock arrival at their own registers, so a slice's port registers must clock with the top's registers. The tree builder does not see to that: it balances the top's registers against the mean of its macro tree, where the sixteen gated groups of the queue counts (2,048 registers) outweigh the four slice pins, and on chain 6's routed top the slices' port registers clocked about 170 ps before the top's. After the top's tree, each slice's clock pin therefore gets root buffers in series until its port registers clock within half a buffer of 30 ps after the top's registers (``SLICE_CLOCK_LAG``). The slice's timing views give the earliest and latest clock arrival at its port registers as the clock pin's tree paths (``min_clock_tree_path``, ``max_clock_tree_path``), and the top reads their mid-point. The 30 ps are for the slices' scan inputs: they come from the top's ports through the top's wire and one buffer, both levels give those ports 60% of the period outside (the sign-off bar for ports without a budget of their own), and only a later capture gives the feed-through a share of the period. Chain 7's base top, aligned without the lag, missed setup there by 27.7 ps at SS; chain 8's, with it, passes setup and hold at every corner before its ECO (run record "make signoff from a clean machine: the slices' clock 30 ps late at the top, one top ECO round"). The paths out of the slices give up that setup and gain that hold, and the top's repairs mend them.

Registers are reset synchronously, except the two flops of each reset synchronizer, because no ASAP7 scan flop has an asynchronous reset. The top has three ``aft_reset_sync``: the core reset in the core domain, the mesh reset in the mesh domain, and a core-domain copy of the mesh reset that clears the FIFO's core side. The top's core logic takes the synchronized core reset directly, and each slice registers it once more at its ``rst_n`` input.

The crossing is an asynchronous FIFO of 16 flits with Gray pointers. The core side copies the entry at its read address into a head register once the synchronized write pointer shows it full, and frees the entry only when the flit is popped. A flit still in the head register at a core reset is therefore read again after it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - signal
     - from
     - to
     - scheme
   * - write pointer, 5-bit Gray
     - mesh_clk
     - core_clk
     - ``aft_sync``, max delay 1.0 ns, no hold check
   * - read pointer, 5-bit Gray
     - core_clk
     - mesh_clk
     - ``aft_sync``, max delay 1.0 ns, no hold check
   * - FIFO storage, 16 x 64
     - mesh_clk
     - core_clk
     - read only behind the write pointer, max delay 1.0 ns, no hold check
   * - ``mesh_rst_n``
     - pin
     - core_clk
     - ``aft_reset_sync`` in the core domain
   * - core ready (clear done, mesh reset seen)
     - core_clk
     - mesh_clk
     - ``aft_sync``, level

A FIFO row is written at least two core edges before the core side can see the write pointer that covers it, so the storage to read register path needs only the same one-period bound as the pointers. The initial credits come from a flag in the mesh domain that only ``mesh_rst_n`` clears. The flag sends 16 credits, one a mesh cycle, once the synchronized core ready level is high, and never again until the next mesh reset.

The interface, section "Resets", requires each reset to be held low for at least 5 ns, and says what each does. We derive the figure from the longest chain that each reset must complete while it is still asserted. We do not count the two-edge release of the synchronizers, which makes the figures hold from any clock phase.

.. list-table::
   :header-rows: 1
   :widths: 14 52 16 18

   * - reset
     - chain that must complete while asserted
     - time (ns)
     - minimum
   * - ``mesh_rst_n``
     - write pointer cleared (1 mesh edge), through two core flops, core empty flag (1 core edge)
     - 1.0 + 3 x 1.25 = 4.75
     - 5 ns (5 mesh cycles)
   * - ``mesh_rst_n``
     - read pointer cleared (1 core edge), through two mesh flops, credit logic (1 mesh edge)
     - 1.25 + 3 x 1.0 = 4.25
     -
   * - ``core_rst_n``
     - top core logic (1 core edge), then the slices' registered copy (1 core edge)
     - 2 x 1.25 = 2.5
     - 5 ns (4 core cycles)
   * - ``core_rst_n``
     - in a joint reset, core ready cleared (1 core edge), through two mesh flops
     - 1.25 + 2 x 1.0 = 3.25
     -

The core reset's chains need at most 3.25 ns. We give it the same 5 ns so that one figure serves both resets and a joint reset, with margin for the skew of the reset tree. Both clocks must run while a reset is asserted, because the clears are synchronous.

After the core reset, the slot table clear writes an unpinned entry with valid parity into every word of the four banks at once, which takes 128 cycles. Ready stays low and nothing is popped from the FIFO until it ends. The usage rules after a core reset alone and a mesh reset alone are those of the interface, section "Resets".

Test
----

The block has full scan. Synthesis maps every flop outside the synchronizers to the SDFH cell of its drive and threshold, because the flow's scan replacement fails on ASAP7, and our scripts stitch the chains by location. Each chain stays inside one clock domain and one level. No chain needs a lock-up latch. The 22 flops of the top's reset and crossing synchronizers stay off the chains. The counts below are from the placed scan netlists.

===========  ================  ============  ================
chains       level             clock         flops
===========  ================  ============  ================
0 to 15      four a slice      core_clk      1,939 or 1,940
16 to 18     top               core_clk      1,575 or 1,576
19           top               mesh_clk      736
===========  ================  ============  ================

A slice holds 7,757 scan flops and 341 clock gates, and the top 5,462 scan flops and 16 clock gates.

The chain numbering on ``scan_in`` and ``scan_out`` is given in the interface, section "Ports of aft_top". Each slice brings its four chains to its ``scan_in[3:0]`` and ``scan_out[3:0]`` on its south edge, and the top wires them to its own ports straight below, on its south edge under each slice. The ports stood at the middle of the edge until the top's first clock tree, where the east slice's scan inputs missed setup by 44.8 ps over 190 um of wire under M7 (run record "aft_top route 3"). In the ``shift`` mode, ``scan_en`` and ``test_mode`` are held at 1 by case analysis, the clock gates pass the clock because their test enable is ``scan_en``, and both clocks run at 100 MHz. The longest chain, 1,943 flops in slice route 3, shifts in 19.4 us.

Floorplan
---------

The top is a 2:1 rectangle of 508.302 x 254.07 um with its long side north. The four slices stand in one row along the south, 11.88 um apart and centred. Their south edges are at y = 4.32 um, which leaves 3.24 um inside the core for the top's wires to their clock and test pins, and their north edges at y = 186.30 um. The strip of about 67 um above them holds the top's logic and its two macros. The channels between the slices carry only wires, the clock trunk and its buffers.

The scheduler and mesh pins are on the north edge on M5, in the order of the pin list (``flow/aft_top/pins.txt``), and the strip follows the same order so that each unit sits under its pins. ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode`` and the top's own four chain ends are at the middle of the south edge, and each slice's chain ends under that slice.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - order, west to east
     - pins above
     - units in the strip
   * - 1
     - request lanes 0 and 1 (88 pins)
     - both configuration macros, request registers, skid entries and wait queues, hash, queue inflight counts, E2 arbiter
   * - 2
     - response lanes 0 and 1 (34 pins)
     - steering to the slices, response output registers, grant crossbar
   * - 3, the centre
     - none
     - room register, clock trunk from the middle channel
   * - 4
     - credit lanes 0 and 1 (50 pins)
     - report queues, merge, credit lane registers, popped slot steering
   * - 5
     - mesh channel, ``mesh_clk`` and ``mesh_rst_n`` (68 pins)
     - crossing FIFO, flit register and decode, completion and configuration steering

The two configuration macros stand against the north edge at the west end, on either side of a logic channel of 13.5 um, with their pin edges facing it (the west one mirrored). The far trips run from the west request logic to ``u_slice3`` and back, about 400 um each way. The room register sits at the centre, so the outer slices' room pins are about 190 um from it.

Each slice is 117.342 x 181.98 um. Its eight macros sit against its south edge in two groups, the slot table banks in the west and the history banks in the east. Each group is two columns of two macros. The macros have their pins on their west edge. The west column of a group is mirrored, and the pins of both columns face a logic channel of about 10 um between them. The bank address, mask and write data registers and the read data capture sit in that channel, where a bank's read data reaches the decision logic over a short wire. ``clk`` is at the middle of the south edge, between the groups, with ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` beside it, facing the top's ports for its chains on the top's south edge. The decision loop, the port records, the write buffer and the queues fill the band between the macros and the north edge.

The slice's other 543 pins, its signal pins and ``rst_n``, are on its north edge, grouped by the top units that they face. On M5, at one pin every third track (0.144 um), they take about 78 um of the 117 um edge. The 256-bit ``room_in`` bus is the largest group, and ``rst_n`` sits with the configuration group.

Partitions route up to M6 and the top up to M7. M8 and M9 carry power only.

Power grid and IR drop
----------------------

====================  ==================  =================================================================
level                 layers              use
====================  ==================  =================================================================
``aft_slice``         M1, M2              rails along the cell rows
``aft_slice``         M5                  straps, reaching the macros' M4 supply pins
``aft_slice``         M6                  straps, which are the slice's supply pins
``aft_top``           M1, M2, M5, M6      the same pattern in the strip and the channels
``aft_top``           M7                  straps over the slices and the strip, connecting the slices' M6 pins
``aft_top``           M8, M9              1.6 um straps 1 um apart, fed at points on M9
====================  ==================  =================================================================

The static drop of 3% per rail is shared out between the levels, since their drops add. A slice's drop is short, from its M6 straps down to its rails, while the top carries the current of all four slices from the feed points down through M9, M8 and M7. We therefore give the slice one third.

==============  ======  ===================  ===========================================================
level           share   at 0.7 V (typical)   measured from
==============  ======  ===================  ===========================================================
``aft_slice``   1.0%    7 mV                 its M6 supply pins to every cell and macro
``aft_top``     2.0%    14 mV                the M9 feed points to the slices' pins and the strip's cells
block           3.0%    21 mV
==============  ======  ===================  ===========================================================

Macro power is taken at full activity, 1.5 mW for each two-port and 0.8 mW for each single-port macro. That is 12.0 mW in each slice and 1.6 mW in the top, 49.6 mW for the block. Cell power comes from the workload run.

The chip feeds the block on M9 at the points of its bump grid. We assume a pitch of 100 um in x and y for each supply, with the two supplies offset by 50 um in x, and pads 20 um across. Every bump whose pad overlaps the outline feeds the block, which puts VDD at x = 50, 150, 250, 350 and 450 um and VSS at x = 0, 100, 200, 300, 400 and 500 um, all at y = 50, 150 and 250 um. A pad feeds every M9 strap of its net that passes under it inside the outline, and the analysis takes points 4 um apart along each of those straps. This pitch is the chip's assumption, and the top's IR figure holds only for it.

The top's current is large for its area. The four slices and the strip draw about 245 mW at the workload, about 1.8 W/mm2. M7 to M9 read 0.4 ohm a square in the analysis, and the kit allows M8 and M9 no wider than 2 um. With one 1.6 um strap of each net every 21.6 um on M8 and M9, and each bump taken as a single point, top route 3 dropped 12.3% on VDD and 25.7% on VSS. The straps now stand 1 um apart (a third of each layer for each net), and the pads are taken at their size.

Timing budgets
--------------

At SS a flop-to-flop stage has about 1,050 ps for logic and wire. The figures below use SDFHx1 LVT flops (the swapped scan flop) with a 40 ps clock slew and a 3 fF load, and the macros' derated figures. The scan mux is the difference between the setup of SDFHx1 and that of DFFHQNx1. The 5% derate applies to the launch and the logic.

==============================  ================  ==============  ==============
ps                              flop to flop      SRAM to flop    flop to SRAM
==============================  ================  ==============  ==============
period                          1,250             1,250           1,250
setup uncertainty               30                30              30
launch (clock to output)        80                240             80
capture setup                   15                15              55
scan mux                        15                15              0
5% derate                       57                45              55
left for logic and wire         1,053             905             1,030
==============================  ================  ==============  ==============

The SRAM-launched stages are E0 to E1 (configuration word, hash and slot add, target slice), E4 to E5 (the decision loop) and C4 to C5 (the popped entry). Their 900 ps rest on the macros' typical model and are estimates. An RVT flop adds about 25 ps of launch and 20 ps of setup, and the critical loops keep LVT flops.

Each slice port is registered on both sides. The slice constraints give its inputs 60% of the period outside the slice (750 ps) and its outputs 65% (813 ps), which leaves 500 ps and 437 ps inside for the wire between the pin and its register. The long trips fit in the outside share. From an E2 register at the west end, the path to ``u_slice3`` has about 640 ps after launch and uncertainty for about 400 um of buffered wire, which takes about 200 to 330 ps. Flat timing across the hierarchy checks these paths whole.

Sizes and margins
-----------------

Slice outline
~~~~~~~~~~~~~

A partition is sized at 54% utilization. The area counted is the cell area of the scan netlist, plus 15% for the clock tree and repair, plus the macro area, all divided by 0.54. The macros count at their footprint, 8.36 x 33.6 um each.

===============================================  ==============
item (first synthesis)                           value
===============================================  ==============
cell area as synthesized, 5,853 flops            6,903 um2
SDFH swap, 0.073 um2 a flop                      427 um2
scan-netlist cell area                           7,330 um2
with the 15% allowance                           8,430 um2
eight macros                                     2,247 um2
needed at 54%                                    19,770 um2
outline, 111.024 x 178.2 um                      19,784 um2
===============================================  ==============

The height of 178.2 um also keeps the top a 2:1 rectangle with a strip of 58 um above the slices. The latest slice netlist placed in this outline at 54.9% utilization.

The RTL grew after that estimate, and the outline is now fixed from measured areas (see "Outlines" below).

Top outline
~~~~~~~~~~~

The row of slices sets the width, 4 x 111.024 + 3 x 11.88 = 479.7 um, which with edge margins gives 483.03 um. The 2:1 rule then sets the height at 241.65 um, and the strip is what is left above the slices, about 481 x 58 um or 27,900 um2. The synthesis of the top's own logic gives 7,972 um2, of which the two configuration macros take 688 um2 at their Liberty area, which leaves 7,284 um2 of scan cells. With the 15% allowance and the macros' footprint (351 um2 each) that is about 9,080 um2, a third of the strip. The rest of the strip carries the buses between the west logic and the slices and the buffers of the long trips.

Outlines
~~~~~~~~

The RTL is frozen at commit 7ff08cc. From there on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. Three changes came since. Commit 24fa12c makes the slices' overflow assertions wait for a first reset, because gate-level runs from random start states stopped on them. Commit 445dbf7 splits the queue counts' update in two steps (see "Queue inflight counts"), because sign-off's size check failed on the top (47,041 cells against 45,000 in every top database from route 3 on); its next state was proven equal to the old update's. Commit b1bcbef gives the decrement pool 29 entries (see "Decrement queues"), because one bank's queue could overflow.

The slice's outline is set from the area of a routed slice, after its clock tree, repair and ECOs, rather than from the 15% allowance. Sign-off's record of the routed slice gives the cells, and the floorplan check counts the taps as well.

===============================================  ==============
item (routed slice, sign-off's record)           value
===============================================  ==============
cells after clock tree, repair and ECOs          8,919 um2
eight macros, footprint                          2,247 um2
taps                                             96 um2
core needed at 54%                               20,856 um2
core, 116.262 x 179.82 um (666 rows)             20,906 um2
slice outline                                    117.342 x 181.98 um
===============================================  ==============

The slice width follows from the top. Four slices, three channels of 11.88 um and the top's edge margins of 3.294 um make the top 4w + 38.934 um wide, and the 2:1 rule sets its height. At w = 117.342 um (2,173 sites) the top is 508.302 x 254.07 um, a ratio of 2.0006. The height then follows from the slice's own area: the core takes one row more than 54% needs, for the decrement pool's three new entries. The slices stand from y = 4.32 um to 186.30 um, and the strip above them is 67 um deep. The routed base slice of the current RTL is at 53.5% (run record "make signoff: the repaired decrement pool and the 54% slice outline").

The top's own logic placed in 7,034 um2 at commit 1833966, whose two count reads were 12,300 cells, and synthesis of the frozen RTL gives 50,122 cells against that run's 58,531. The strip of 505 x 67 um (33,800 um2) holds it at about 17% after the clock tree, so the strip is set by the slices' row and the pins and not by the logic.

Room threshold
~~~~~~~~~~~~~~

A decision reads a room bit that lags the port's occupancy, and the threshold must cover the grants that the bit cannot yet see. In the RTL a grant decided at edge d is seen by decisions from d + 8 on. A completion issued at C1 (edge c) leaves the occupancy at C3, and decisions from c + 6 on see the freed entry.

=========  =========================================================
edge       event
=========  =========================================================
d          decision (E5)
d + 1      grant output register of the slot's slice (E6)
d + 2      top register
d + 3      ``app0`` or ``app1`` register of the port's slice
d + 4      tail assigned, occupancy counts the entry
d + 5      ``room_out`` register of the port's slice
d + 6      top register
d + 7      ``room_in`` register of every slice
d + 8      the first decision (E5) that includes the entry
=========  =========================================================

A decision therefore misses the grants of the seven edges before it and of its own edge, two a cycle. That is 8 edges and 16 grants including itself, so ``ROOM_THRESHOLD`` is 16 with the rule of the interface, section "Decision" (refused when fewer than 16 entries are free). The owner's and the candidate's bits come from the same ``room_in`` sample, so one figure covers both.

Write buffer
~~~~~~~~~~~~

Appends are never stopped, so the buffer holds the worst backlog. Each bank writes one entry a cycle and the slice takes two appends a cycle. A port's consecutive entries rotate over the banks, except where a ring whose size is 1 mod 4 wraps. Its last and first entries then fall in the same bank, so one port can give a bank two consecutive entries. A bank can therefore fall behind by one entry a cycle, but only while new ports keep coming, which bounds the backlog at ``PORT_RECORDS`` entries and not ``PORT_RECORDS``/2. As an example, take 64 rings of 17 entries whose tails all sit at their last entry in bank 0. Appended two a cycle, one port after another, they give bank 0 two entries in every cycle for 64 cycles and leave it 64 behind. While two banks are behind the buffer does not grow.

Four more slots cover the cycle between arrival and write, so the buffer has ``PORT_RECORDS`` + 4 = 68 fixed slots, and the lanes have no stop for it. Requiring ring sizes that are multiples of 4 would allow 36 slots, but we keep any size, as the interface allows.

Decrement queues
~~~~~~~~~~~~~~~~

Each slice has four head registers and a shared pool of 29 entries. A pooled entry's bank always holds its head, so one bank can hold 30 entries, its head and the whole pool. A completion issued by the top at C1 enters a decrement queue seven edges later, at C8. The slice samples the entries held plus the decrements in its input register, and registers ``cpl_stop`` high when they exceed 10. After the last sample that keeps ``cpl_stop`` low, at edge k, completions issued from k - 5 to k + 4 can still arrive: those from k - 5 to k are already on their way, and the top issues none later than two cycles after the edge at which the next sample's stop is registered (interface, section "Slice boundary"). That is 10 edges at two a cycle, 20 decrements, and all of them can land on one bank, so that bank needs 10 + 20 = 30 entries. The sample counts the entries of all four banks, so entries of other banks only raise the stop earlier. The ten below the stop keep pops flowing in the sustained runs, where a head waits at most about eight cycles before a hold frees its bank.

Report queues
~~~~~~~~~~~~~

Each slice has a report queue of 16 entries. A completion becomes a pop report four edges after the top issues it (C1 to C5), so after the last sample that keeps ``cpl_stop`` low, completions issued over eight edges can still report, one a cycle. The slice therefore holds back decrements and asks for ``cpl_stop`` once its reports plus the decrement reports in flight reach 16 - 8 = 8. It sends no report from the edge at which it sees ``cred_stop`` high.

The top keeps 12 entries for each slice and registers ``cred_stop`` when a queue would hold 7 or more. After the edge of that decision, at most 1 + 1 + 8 + 1 = 11 more reports arrive from the slice: the edge of the decision, the slice's register, the eight cycles that the interface allows (section "Slice boundary") and the top's capture. The merge serves a non-empty queue at least every second cycle, so at least 5 leave meanwhile, and a queue holds at most 6 + 11 - 5 = 12. Because the merge sends two reports a cycle even from one queue, the queues only absorb bunching, mostly from decrements that waited.

Crossing FIFO
~~~~~~~~~~~~~

The credit loop, from a flit leaving the mesh stop to the credit for its entry reaching the mesh stop's count, is 12 to 15 mesh cycles. About 10 of them are in the block. A flit takes one mesh edge into the input register and one into the FIFO, the write pointer takes up to three core cycles to reach the core side, a pop takes one, and the read pointer takes up to three mesh cycles back before the credit register. The full rate is one flit a core cycle, 0.8 flits a mesh cycle, so the loop needs 0.8 x 15 = 12 entries. We take 16, a power of two for the Gray pointers, which holds the full rate for a loop of up to 20 mesh cycles.

Cell counts at synthesis
------------------------

The requirements estimate 24,000 cells a slice and 15,000 for the top's own logic, 111,000 for the whole block. The specification's limits plan 48,000 a slice and 30,000 for the top, and the sign-off size check allows 1.5 times the limits' plan. The counts below are from the latest synthesis of each level, by the flow with the area script and the scan flops in. These measurements correct the planned sizes.

==================  ============  ===============  ===================  ==========
level               requirements  limits' plan     size check ceiling   measured
==================  ============  ===============  ===================  ==========
``aft_slice``       24,000        48,000           72,000               63,256
``aft_top``         15,000        30,000           45,000               39,732
block               111,000       222,000          333,000              292,756
==================  ============  ===============  ===================  ==========

The slice passes the size check (63,256 < 72,000, synthesis of commit 9c0423a), and so does the top's synthesis (39,732 < 45,000, commit 445dbf7). The top's counts leave out buffers and ties, as the size check does.

=====================================  ==========  ==========
unit of ``aft_slice``                  cells       share
=====================================  ==========  ==========
port records                           30,680      49%
history write buffer                   20,591      33%
decrement queue pool                   4,789       8%
slot table logic                       3,540       6%
report queue                           2,054       3%
other logic of the slice               937         1%
history, other logic                   657         1%
macros                                 8
=====================================  ==========  ==========

A slice has 7,757 flops and 341 clock gates. Its excess over the limits' plan, 15,256 cells, is less than the write buffer alone, which is sized for the worst case because the lanes have no stop.

=====================================  ==========  ==========
unit of ``aft_top``                    cells       share
=====================================  ==========  ==========
queue inflight counts, update          11,895      30%
queue inflight counts, releases        4,864       12%
queue inflight counts, reads, check    4,437       11%
credit merge                           6,950       17%
crossing FIFO                          4,698       12%
request lanes, two                     2,964       7%
crossbar                               2,290       6%
other logic of the top                 1,562       4%
synchronizers                          70
macros                                 2
=====================================  ==========  ==========

The top has 5,490 flops. The queue inflight counts are half of its logic, because each of the 256 counts sums two reservations and four releases in every cycle. Three steps brought the top from 60,951 to 39,732 cells. The first rebuilt the counts (nibble decodes for the reads, counts stored inverted for the flops' QN outputs, hand-built update logic), 39,384 to 30,095 cells. The second maps the units with slack to spare by area (the credit merge and the crossing FIFO). The third splits the count update into its release and reservation steps (see "Queue inflight counts") and takes 7,311 cells off. Both steps are mapped by area, each in its own module. Mapped by area as one module, the update's reservation path was merged into ten levels, which left the counts 20 ps slower than before, and on the delay script the update takes 10,000 cells more. Apart, the reservation path keeps its few levels. In a timing check of the synthesized top at SS with ideal clocks and no wires, the counts' worst endpoint has 416 ps of slack, against 361 ps before the split. The count reads stay on the delay script, because mapped by area they missed by 97 ps after placement.

Port records
------------

``PORT_RECORDS`` is 64. The 8-bit port field of a request names exactly 256 ports, and with slice = port[1:0] and record = port[7:2] each slice holds 64 of them. A record holds base, last entry, head and tail (11 bits each), size and occupancy (12 bits each) and its room bit, 69 flops, and the array is 4,416 flops a slice. With their 64-way selects the records take 32,081 cells, half the slice, but the slice passes its size check and the block's overrun is in the top's queue counts, so we keep every port. The RTL keeps the parameter open from 48 to 80 for a derivative with another port count.

Model checking
--------------

.. include:: models.rst
   :start-line: 3
