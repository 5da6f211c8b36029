Design review
=============

Each row is a fault shown by working a concrete case through the plan, with its fix and the test that covers it. DR-1 to DR-11 come from the review of the plan, DR-12 to DR-14 from its second review, and DR-15 and DR-16 from later changes to the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A queue with mask 0 pins all its flows on slot 0 (``u_slice0``, bank 0) and sits at its inflight limit, and every refused request still reads bank 0. With requests first, the decrement for slot 16 (same bank) never issues, its queue fills, pops and credits stop, and slot 0 never drains. In-order decrements also cost a quarter of the decrement rate on random banks, about 1.5 completions a cycle when spread.
     - high
     - One decrement queue per bank, one decrement a cycle on a bank that the request does not use, and a one-cycle hold of the slice's next request at E2 once a decrement has waited (eight cycles, see DR-15).
     - DR-1 case in the directed runs (a refused flow on one bank with completions on that bank, asserting the wait bound). ``sustained_completions_per_cycle`` from test=workload case "workload window".
   * - DR-2
     - Both lanes address one slice in every cycle. With fixed lane order, lane 0's next request beats lane 1's waiting one each cycle, so lane 1 is never answered while the single-slice rate still reads 1.0.
     - high
     - Oldest first at E2, lane order only between requests of equal age.
     - test=single_slice case "single-slice window", whose responses are checked per lane against the latency bound.
   * - DR-3
     - The response loads at E7 and is sampled at E8, so the nominal latency is 8 and not 7. Repeater stages on both long trips plus a stage for the room check give 10 or 11 against 9.
     - medium
     - Latency counted from the accepting edge to the sampling edge (8). One spare stage at most, kept for the room check. The long trips fit one cycle, 150 to 250 ps of buffered wire against about 750 ps.
     - ``decision_latency_max_cycles`` from test=workload case "workload drain". Flat timing of both trips on the placed top.
   * - DR-4
     - Stages added on ``u_slice3``'s paths only. Request A to slice 3 and request B to slice 0 two cycles later on the same lane reach the response register in the same cycle, and one response is lost. Grants also reach a port's slice out of response order.
     - high
     - Every slice has the same latency. Any added stage goes on the paths of all four slices.
     - test=workload case "workload window", which mixes slices back to back on each lane and checks response order per lane and history order.
   * - DR-5
     - The mesh stop holds 16 credits. A core reset alone ends, the slot table clear finishes, both domains read as ready again, and 16 more credits go out. With 32 credits for 16 entries the FIFO overflows and completions are lost.
     - high
     - The initial credits come from a mesh-domain flag that only ``mesh_rst_n`` clears. During a core reset and the clear the core side pops nothing and returns no credits.
     - test=core_reset case DR-5 (a core reset alone in mid-traffic, the mesh stop model asserting that it never holds more than 16 credits).
   * - DR-6
     - A completion arrives for a port whose list is empty, late after a core reset or by a consumer error. The head passes the tail and the list reads as nearly full, and the popped slot's count wraps from 0 to 255 and stays pinned.
     - high
     - A pop on an empty list pops nothing and reports cause 01. A decrement of zero reports cause 10 and leaves zero. A core reset alone is allowed only with no events outstanding, and a late completion's outcome is specified.
     - test=completions case DR-6 (a completion on an empty list) and test=core_reset case DR-6 (a late completion after a core reset).
   * - DR-7
     - Room bits lag the tail by about eight edges, so 16 grants can be in flight to one port. A port of size 32 holding 16 takes all 16, the tail meets the head, and with only head, tail, base and size the full ring reads as empty. Later grants overwrite live entries.
     - high
     - An occupancy count in each port record, and ``ROOM_THRESHOLD`` derived from the pipeline (16).
     - test=room case DR-7 (one port driven to its limit at the full grant rate, asserting no overwrite and refusals at the threshold).
   * - DR-8
     - Slot A has count 0 and its owner field still names the last owner P. A request with candidate Q is checked against P's room. If Q is short of room, a burst of new pins overruns Q's ring.
     - high
     - The candidate's room bit when the slot is unpinned after forwarding and merging, the owner's when it is pinned. The candidate's bit is selected early.
     - test=room case DR-8 (a stale owner with room and a candidate without, and the reverse).
   * - DR-9
     - Queue A (base 0, mask 0x0FF) and queue B (base 128, mask 0x0FF) overlap. A flow of B lands on slot 130, pinned by a flow of A. The count goes to 2, both completions credit queue A, and B's limit is checked against A's events.
     - medium
     - Slot ranges must not overlap. A request that finds its slot pinned by another queue is refused with the error flag.
     - DR-9 case in the directed runs (overlapping ranges).
   * - DR-10
     - An 84 x 127 um slice holds 5,761 um2 at 54%, which leaves 3,514 um2 after the macros (2,247 um2). About 4,000 flops swapped to SDFH and the growth in routing put the routed slice near 60 to 65%.
     - medium
     - The outline is sized from the scan netlist's cell area plus 15%, about 90 x 136 um a slice and 400 x 200 um for the top, and fixed at RTL freeze from the measured figures.
     - The floorplan check in CI (utilization at placement). The routed figure in the run records.
   * - DR-11
     - Only the Gray pointers had a bound, so the path from the FIFO storage to the core read register would be timed at the closest edge pair or need a blanket exception. Report queues that stopped pops only when full overflowed from reports still in flight.
     - medium
     - ``set_max_delay`` of one mesh period with ``set_false_path -hold`` on the storage path too. The report queues raise ``cred_stop`` with room for every report still in flight.
     - The sign-off constrained and exceptions checks. test=completions case DR-11 (completions bunched on all four slices, asserting that no report is lost).
   * - DR-12
     - Slots 0 and 16 share word 0 of bank 0 in ``u_slice0``, both empty. A request pins slot 0 and a request for slot 16 reads the word one cycle later, before slot 0's write. A whole-word write of slot 16 would put slot 0 back unpinned, and its flow's next event could go to another port. History entries 0 and 4 of one port share a word in the same way.
     - high
     - None needed, the plan holds. ``fakeregfile_128x64`` has a per-bit write mask, so every slot write enables only its half and every append only its quarter.
     - DR-12 case in the directed runs (both the slot and the history case).
   * - DR-13
     - Many slots in slice 0, bank 0 are pinned to ports in slices 1 and 2, and each completion flit completes one event of each. Two popped slots a cycle go to one bank queue, which issues one a cycle at most and fewer when requests use the bank. The queue overflows and reports are lost.
     - high
     - ``cpl_stop`` is raised while each bank queue can still take every popped slot in flight to it (two a cycle from the issue of a completion to its arrival, 18 in the plan).
     - test=completions case DR-13 (that traffic, asserting that every completion gives its credit report).
   * - DR-14
     - Queue 7 has limit 2. Flows A and B hold one event each on slots 0 and 1, and flow C hashes to empty slot 2. A count kept per slot or per slice grants C.
     - medium
     - The limit applies to the queue's total. The top keeps one 8-bit count per queue, reserved at E2 and released on a refused response or a cause 00 report.
     - test=limits case DR-14 (C refused at the limit).
   * - DR-15
     - Decrement hold after two cycles. Spread traffic at two completions a cycle gives each slice 0.5 decrements a cycle, which often meet the request's bank or another decrement, so two-cycle waits are common. Each hold costs a lane a cycle, and the sustained request rate falls under 2.0.
     - medium
     - The hold is raised after eight cycles of waiting, which is rare in spread traffic and still bounds the wait.
     - ``sustained_requests_per_cycle`` from test=workload case "workload window". DR-1 case for the bound.
   * - DR-16
     - Credit merge taking at most one report from a slice queue in a cycle. Completions arrive at exactly two a cycle, so each cycle in which only one queue holds reports loses a lane slot for good. The queues grow, pops stop and the sustained completion rate falls under 2.0.
     - medium
     - The merge sends two reports whenever two or more are waiting, both from one slice queue if need be, keeping the order of each slot's reports.
     - ``sustained_completions_per_cycle`` from test=workload case "workload window". test=completions case DR-16 (all reports from one slice).
