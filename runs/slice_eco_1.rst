aft_slice ECO 1 and 2: clock leaves split, timing worse after routing
=====================================================================

The ECO stage (``make slice-eco``) took the routed database of slice route 3 and the parasitics of its whole sign-off run, on twelve threads on cores 0 to 11 with the machine otherwise idle. It ran the scripts of commit c3211dd (the clock split then stood in a file of its own, with the same procedure). The stage removed the unloaded tie cells, split the long clock leaves, repaired slew, setup and hold, and routed the changed nets again.

Clock leaves
------------

Sign-off read clock slew up to 83 ps at TT against 60 at 171 register clock pins. Those are the leaves of the port records' gated branches. A record's registers lie next to their readers, so one leaf reaches registers up to 90 um apart (record 36's ``config_clk`` leaf drives flops from x = 19 to x = 99 um). Upsizing the leaf buffers to BUFx16f brought the worst pin only from 83 to 77 ps in a trial at TT, because the wire dominates. The stage therefore gives the far registers of each leaf with a pin over 55 ps at SS their own BUFx4f, in groups of 10 um::

  [INFO FLW-0971] before, slow: setup -50.5 ps, hold 2.2 ps
  [INFO FLW-0976] 15514 tie cells without a load removed.
  [INFO FLW-0975] Clock leaves over 55.0: 105; split 102, with 349 new buffers for 785 registers.

Repair and routing
------------------

Repair in the stage's own timing ended at +5.0 ps setup and +8.1 ps hold, with 19 slew buffers, 149 resized cells and 57 hold buffers (563 new or resized cells, 986 nets touched). The detailed route reached 0 markers in 27 minutes (peak 28.0 GB). OpenRCX then read the routed result worse than before::

  [INFO FLW-0971] after, slow: setup -114.0 ps, hold -22.5 ps
  [INFO FLW-0971] after, fast: setup 246.5 ps, hold -44.5 ps

The cause is the repair's view of the nets that it creates. After ``global_route -start_incremental`` the resizer has no estimate of its own (``EST-0027 no estimated parasitics. Using wire load models``), so a new net is timed almost without wire. Two of the 19 slew buffers (``u_port_records/load_slew31035``, ``u_history/u_write_buffer/wire31036``) were left driving long wires at 559 and 420 ps of slew, and these nets lie on the tail-select paths, which fell from -50.5 to -114 ps. The split registers also clock later than the hold repair saw, and their SI pins missed hold by up to 44.5 ps at FF.

ECO 2, a second round from ECO 1's routed result on OpenRCX's parasitics, repaired to +5.2 ps setup and +8.0 ps hold with 130 changed cells. Its detailed route then failed on nets that it had not touched (14,353 ``pin not visited`` and 152 ``checkConnectivity break`` lines) and ended with signal 11. ECO 1's database and GDS were not run through sign-off.

==========================  ==============  ==============  =============
figure                      route 3         ECO 1 (OpenRCX)  ECO 2
==========================  ==============  ==============  =============
setup at SS                 -50.5 ps [1]    -114.0 ps       router crashed
hold at SS / FF             -3.2 / \- [1]   -22.5 / -44.5   \-
pins over 320 ps at SS      4 [1]           19              \-
router markers              0               0               \-
tie cells                   15,625          0               \-
==========================  ==============  ==============  =============

[1] Whole sign-off run of slice route 3.

The slice stays at route 3. For the next ECO, the repair needs parasitics for the nets that it adds, either from a global route of the changed nets before timing is read again, or by a second round that is routed from fresh guides. Clock leaves should be split in the tree stage instead, where the tree builder balances them.
