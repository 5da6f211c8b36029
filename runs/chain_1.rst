make signoff from a clean clone: the slice's base flow
======================================================

``make signoff`` now runs the chain of stages in ``flow/chain.toml``. Chain 1 is its first run, in a fresh clone of commit cc09cb3 with an empty ``build/``, stopped after the slice's base flow (``CHAIN_ARGS="--until slice-finish"``, slice at eight threads on four cores, later eight cores). Each stage's time, from the chain's own lines::

  kit              done in 0:00:03
  slice-synth      done in 0:03:18
  slice-floorplan  done in 0:01:34
  slice-place      done in 0:11:11
  slice-cts        done in 0:06:03
  slice-route      done in 3:37:23
  slice-finish     done in 0:06:43

Detailed routing ran five passes (26,471, 5,808, 4,863, 147 and 0 markers). Its first three passes shared four cores with a whole sign-off run of the top; the router was then given cores 0 to 7, at the same thread count. After the tree the flow's repair ended at +0.8 ps setup, and after global routing at +1.1 ps with hold at its 8 ps margin. Synthesis now removes the unloaded tie cells that route 3 carried.

Called again for the next stage (``--until slice-rc``, with other cores named), the chain skipped every stage it had run, by their stamps, and ran only sign-off's extraction (6 min 53 s).

Sign-off's parasitics, slack and electrical checks alone on the routed database (``-D stage=6_1_fill``, out folder ``build/signoff/fresh_slice_rc`` in the clone)::

  PASS  parasitics   3 of 3 items passed
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.065557 ns (at least 0), config_record[3]$_DFF_P_/QN to u_port_records/gen_record[15].u_occupancy_gate.u_icg/ENA; 253 of 16903 endpoints miss, by 4.547 ns in all
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 57 pins over; worst u_port_records/_34262_/B1 0.3479 ns (at most 0.32)

Hold passes at every corner. The clock checks (the same run)::

  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 89.978 ps (at most 60), u_port_records/gen_record[1].record_last[2]$_DFF_P_/CLK; 110 of 7757 pins over

This is route 3's clock slew miss again, which slice ECO 7 cleared by putting every register of a clock leaf over 50 ps at SS behind a buffer near it. The chain's slice ECO now asks for that split (``SLICE_ECO_CLOCK_SPLIT='50 0 10 BUFx4f_ASAP7_75t_L'``); a dry run in the clone with that table skips every stage up to the extraction and would run the ECO and everything after it.

===================  ========================  ========================
figure               slice route 3             chain 1
===================  ========================  ========================
setup at SS          -50.5 ps                  -65.6 ps (253 endpoints)
hold                 -3.2 ps                   passes
pins over 320 ps     not read                  57 at SS
clock slew at TT     not read                  90.0 ps (110 pins)
DRC markers          0                         0
===================  ========================  ========================

The worst path ends at a port record's clock-gate enable, as slice ECO 7's last setup miss did. The chain's next stages, the generic ECO and threshold-voltage stage on this extraction, have not run. ``aft_slice_chain1.png`` is the flow's final image of this database.
