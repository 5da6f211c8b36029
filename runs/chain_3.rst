make signoff from a clean clone: the slice's second ECO round
=============================================================

Chain 3 goes on from chain 2 in the same clone (``/var/cache/babol-aft/chain``), brought to commit c408a2d and later; chain 2's stamps held every stage up to the slice's first threshold-voltage stage (``slice-vt``) and the top's clock tree (``top-cts``). Chain 2's ``top-route`` had been stopped without a stamp and started again from its beginning. The sign-off runs below ran in the clone, where the lock check has nothing to compare (``N/A lock: there is no ../shared/lock``); the recorded sign-off runs in the project's own checkout.

The chain's own lines (three calls: ``--until signoff-slice`` at 17:29, the whole chain ten minutes later, and the whole chain again at 19:51 after the change below)::

  slice-eco2        done in 1:06:38
  slice-eco2-rc     done in 0:06:43
  slice-vt2         done in 0:11:10
  slice-views       done in 0:05:53
  signoff-slice     done in 0:35:52
  top-route         waiting (another chain runs it)
  slice-eco2        running (command changed)

Second slice ECO round, first try
---------------------------------

The round starts from the first round's threshold-voltage database with the first round's extraction, which the swap did not change, and splits no clock net and buffers no port. The ECO kept the extraction of every net that it did not touch (``spef_keep.py: 67912 nets kept, 8 dropped``)::

  [INFO FLW-0971] before, slow: setup 10.6 ps, hold 7.8 ps
  [INFO FLW-0971] before, fast: setup 222.4 ps, hold -38.6 ps
  [INFO FLW-0977] Nets with a pin over 300.0: 8; split 8, with 30 new buffers.
  [INFO RSZ-0032] Inserted 28 hold buffers.
  [INFO FLW-0971] repair, fast: setup 223.9 ps, hold 8.0 ps
  [INFO FLW-0972] 96 new or resized cells, 169 nets touched, 73 wires removed.

The detailed route finished with no marker and no DRT-1231 (612, 89, 67, 5, 5, 0), and OpenRCX read ``after, slow: setup 9.4 ps, hold 23.8 ps`` and ``after, fast: setup 224.0 ps, hold 6.2 ps``. The second threshold-voltage stage, on sign-off's extraction of the round, took 11 cells to LVT for setup (setup +14.1 ps at SS, hold +6.2 ps at FF) and found that the drivers of 11 pins over 300 ps were LVT already (``Slew: 11 pins over 300 ps, 0 of 2 drivers to LVT``).

The slice's whole sign-off run on that database (the chain's ``signoff-slice`` stage, 36 minutes): ``SIGNOFF FAIL aft_slice (not signed off): 25 passed; failed: electrical, record``. Hold, which failed after the first round (-38.6 ps at FF), passes, and so do setup (+14.1 ps SS), DRC, LVS, routing, IR (0.43%) and power (56.6 mW). ``electrical`` failed on three pins at SS in both modes::

  fail slew/func/SS: 3 pins over; worst u_port_records/slewsplit_1631048/A 0.3329 ns (at most 0.32), u_port_records/slewsplit_1531047/A 0.3283 ns (at most 0.32)

``record`` failed on the wire length, 662,144 um against the recorded slice's (vt 4) 677,560 um, 2.3% apart; the chain does not rebuild the recorded slice. The slice's own checks in the stage passed.

Diagnosis: all three pins are inputs of buffers that this round's slew split had put on the net ``u_port_records/_12787_``. Its driver, ``u_port_records/_38882_``, an INVx2 (LVT), stayed on the trunk: 32.8 fF of wire to six BUFx4f buffers up to 60 um away. The split judges the net's loads, not its driver, and the repair after it saw the trunk by its placement estimate. On sign-off's SS extraction, with the driver replaced in a session of its own::

  INVx2_ASAP7_75t_L: 332.9 ps at slewsplit_1631048/A, 3 pins over 320 ps
  INVx3_ASAP7_75t_L: 273.8 ps, no pin over
  INVx4_ASAP7_75t_L: 248.3 ps, no pin over (setup through it +115.3 ps)

Fix (commit feee297): the round resizes that inverter to INVx4 by name (``ECO_RESIZE``, the same step that took three LVT drivers of the top's slew-split buffers to larger cells at top route 4). The round's command changed, so the chain runs it again with the rest of the slice's branch.

Second slice ECO round, second try
----------------------------------

The same round with the resize (commit feee297) repeated the first try's edits and added the one resize::

  [INFO FLW-1034] u_port_records/_38882_ resized from INVx2_ASAP7_75t_L to INVx4_ASAP7_75t_L.
  [INFO FLW-0972] 97 new or resized cells, 170 nets touched, 74 wires removed.

Its detailed route finished with no marker (613, 89, 67, 9, 9, 0) and OpenRCX read the same slack as the first try (setup +9.4 ps at SS, hold +6.2 ps at FF). The threshold-voltage stage took the same 11 cells to LVT (setup +14.1 ps at SS) and found 6 pins over 300 ps, none over 320 ps. Stage times: ``slice-eco2`` 1:11:52, ``slice-eco2-rc`` 0:06:12, ``slice-vt2`` 0:10:00, ``slice-views`` 0:06:08, ``signoff-slice`` about 36 minutes.

The whole sign-off run (``signoff-slice``)::

  FAIL  record       18 of 19 items passed, 0 s
          fail wire_length_um: 6.6215e+05, recorded as 6.7756e+05 (within 1.36e+04)
  SIGNOFF FAIL aft_slice (not signed off): 26 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Every check of the design passes: setup +14.1 ps at SS, hold +6.2 ps at FF and +13.6 ps at TT, slew (worst 308.2 ps at SS, on ``u_port_records/slewsplit_1731049/A``), clock slew 45.2 ps, port skew 43.3 ps, DRC and router markers 0, LVS, IR 0.43%, power 56.6 mW, 67,798 cells at 51.3% utilization. The slice's own checks in the stage (scan shift through its chains, the four-state run, the SLVT listings, the floorplan) passed. ``record`` compares the run with ``runs/signoff.csv``, which holds the signed-off slice vt 4: the chain's slice is a different database, 2.3% shorter in wire. The record is renewed (``--record``) once the chain's top is signed off too, so that the recorded slice stays the one inside the recorded top. ``aft_slice_chain3.png`` is the flow's final image of this database (``build/aft_slice_vt2`` in the clone).

What is still weak: the slew split judges a net's loads and not its driver, so a weak driver left on the trunk to its new buffers is found only after routing; the second round's resize names that one driver, and another design or another seed may need another name.

The top's branch
----------------

``top-route`` started again from its beginning (chain 2's had no stamp). Its repair after global routing took 6,570 s on four threads (``Took 6570 seconds: repair_timing``), as in chain 2, and its detailed route read 17,188 and then 2,773 markers after its first two passes, the same figures as chain 2's (the stage repeats exactly at four threads).

The detailed route read 1,978, 98, 11, 10, 10 and then 0 markers in its next passes (529,416 vias), and the stage was done in 5:41:22 with its stamp; ``top-finish`` (fill and GDS) was running when these records were written. Commit 86355d6 split the top's route into two stages (global route with its repair, then detailed route), so that a stopped detailed route would keep the repair's 1 h 50 min; the commit after b5f1fec reverts it, because a split changes the stage's command, and the stamp that this run wrote under the one-stage table would not be taken. The split is left for the next time the top's route has to run again anyway.
