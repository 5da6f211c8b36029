aft_slice placement 2 and 3: occupancy loop and test inputs
===========================================================

Placement 2 ran on commit 4ce64ff, after the record updates had been staged. It read -158 ps WNS and -102 ns TNS after detailed placement, with 2,562 failing endpoints. The worst path was::

  u_port_records/gen_record[44].record_occupancy[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1188.55 1346.83 -158.27 (VIOLATED)

It started at the completion record register, decoded the record, selected the record's occupancy over all 64 records for the empty test, and fanned the resulting pop back into every record's occupancy adder. A second group ran from ``scan_en`` with 750 ps of outside delay into the SE pins of the decrement pool and write buffer, which is a path of the flow's constraints only: sign-off holds ``scan_en`` low in the functional mode and times it at 10 ns in shift.

We made each record test its own occupancy, so the 64-way select no longer feeds the update, and gave ``scan_en`` and ``test_mode`` no outside delay in the flow's constraints alone. A run on those two changes read -75 ps with 48 failing endpoints, in the next-tail computation behind the selects (``stage0_tail``). Each record now also keeps its ring's last entry from its configuration write, which removes the adder between the selects and the pointer updates.

Placement 3 (commit 6550dd3) reads -35.4 ps WNS and -1.2 ns TNS, within 5% of the period. The 71 failing endpoints are the write-mask pins of history banks 0 and 1 (30 each) and 11 registers of the decrement pool::

  u_history/u_hist_bank0/u_ram/wmask_in[16] (fakeregfile_128x64) 1170.00 1205.40  -35.40 (VIOLATED)

=================  =======  =======  =======
figure             place 1  place 2  place 3
=================  =======  =======  =======
WNS (ps)           -290     -158     -35.4
TNS (ns)           -542     -102     -1.2
hold WNS (ps)      -9.5     -8.6     -8.9
overflowed tiles   8.35%    5.27%    3.35%
utilization        55.6%    54.9%    53.7%
cells              67,934   66,467   61,890
flops              6,954    7,053    7,757
=================  =======  =======  =======

Not checked here: the clock tree, hold with a built tree, routing, and the fast corner.
