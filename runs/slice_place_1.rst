aft_slice placement 1: port-record update loop
==============================================

Run on commit 397d98d with ``make slice-place`` (four threads), full-size RTL, scan flops swapped in, SS corner with 5% derate and 30 ps uncertainty, ideal clocks.

The slice placed at 55.6% utilization in a 111 x 178 um outline but missed timing by 290 ps with over 3,000 failing endpoints. The report of ``3_5_place_dp`` gave::

  u_port_records/gen_record[38].record_tail[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1188.82 1479.05 -290.23 (VIOLATED)
  u_port_records/gen_record[55].record_tail[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1183.61 1469.94 -286.34 (VIOLATED)

Of the failing endpoints 2,182 were in ``u_port_records`` and 761 in the history write buffer. The worst path ran from the append register through the record decode, a 64-way AND-OR select of base, size and tail, the next-tail adder and wrap compare, and back out to all 64 records, 35 cells deep with buffers for the fanout. The write buffer's paths took the assigned entry from the same select straight into the buffer's free-slot choice.

We moved the tail, head and occupancy updates into each record, which compares the append and pop record numbers with its own index and forms its next values from its own registers. The 64-way select now only feeds the assigned entry address, which is registered before it enters the write buffer. The occupancy still counts an append at its tail assignment, so the room threshold of 16 is unchanged.

The global-placement congestion estimate showed 8.35% overflowed tiles (top 1% at 1.25), concentrated over the port records, which is the next item to watch.

The figures of this run and the next are in ``slice_place_2.rst``.
