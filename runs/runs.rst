Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack
is the router's own timer at the slow corner (setup) and the fast corner
(hold) unless the row says sign-off. Area is standard-cell area without
fill. The record titled with a run's number gives its cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - b4ebffb
     - tile
     - placement
     - +0.097
     - 0
     - not run
     - not run
     - not run
     - 178,319
   * - 2
     - 3125c92
     - tile
     - sign-off (first)
     - +0.096 (sign-off)
     - 0
     - +0.074 (sign-off)
     - 0
     - 0
     - 188,309
   * - 3
     - 3125c92
     - tile
     - GDS, views
     - -0.020
     - -0.071
     - +0.057
     - 0
     - 0
     - 188,309
   * - 4
     - 0d7e834..38dfed0
     - slice
     - GDS
     - +0.365
     - 0
     - +0.064
     - 0
     - 0
     - 322,519
   * - 5
     - 38dfed0
     - slice
     - sign-off (logic, timing, layout, decks)
     - +0.446 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 322,519
   * - 6
     - not committed
     - tile
     - global route (119 rows)
     - -0.063
     - -1.690
     - +0.242
     - 0
     - not run
     - not routed
   * - 7
     - 7ddc1bb
     - tile
     - whole sign-off, three runs
     - +0.096 (sign-off)
     - 0
     - +0.074 (sign-off)
     - 0
     - 0
     - 188,309
   * - 8
     - 7301a65..e943e07
     - slice
     - GDS (outline trials)
     - +0.338
     - 0
     - +0.059
     - 0
     - 0
     - 313,470
   * - 9
     - eecba04
     - slice
     - whole sign-off, two runs
     - +0.352 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - 313,470
   * - 10
     - abb291a..a90ffcd
     - tile and slice
     - whole sign-off after the late sample copy
     - +0.096 tile, +0.352 slice (sign-off)
     - 0
     - +0.074 tile, +0.060 slice (sign-off)
     - 0
     - 0
     - 188,309 and 313,470
   * - 11
     - d5915a1 (ECO stage, on the first floorplan)
     - tile and slice
     - ECO stage, GDS; nothing changed, then raised margins on the slice
     - -0.020 tile, +0.162 slice
     - -0.071 tile, 0 slice
     - +0.057 tile, +0.070 slice
     - 0
     - 0
     - 188,309 and 299,779
   * - 12
     - d5915a1 (first floorplan)
     - tile
     - timing of the final database in both timers
     - +0.096 (sign-off)
     - 0
     - +0.074 (sign-off)
     - not run
     - not run
     - 188,309
   * - 13
     - 41962a8
     - tile and slice
     - sign-off function checks (lock, design, bench, coverage, mutants)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 14
     - 22993cc..ab51502
     - tile and slice
     - GDS on the revised floorplan (seven slice trials)
     - +0.232 tile, +0.552 slice
     - 0
     - +0.057 tile, +0.049 slice
     - 0
     - 0
     - 188,197 and 381,273
   * - 15
     - f06d77e (clean clone)
     - tile and slice
     - release 1.0: make signoff, then sign-off with --release
     - +0.268 tile, +0.505 slice (sign-off)
     - 0
     - +0.098 tile, +0.052 slice (sign-off)
     - 0
     - 0
     - 188,197 and 381,273
   * - 16
     - 4fa2008
     - slice, release 1.1
     - functional ECO on release 1.0's routed slice, then sign-off
     - +0.218 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0
     - 390,686
   * - 17
     - 099197e (clean clone)
     - tile, slice and release 1.1
     - release 1.1: make signoff, then sign-off with --release
     - +0.268 tile, +0.505 slice, +0.218 release 1.1 (sign-off)
     - 0
     - +0.098 tile, +0.052 slice, +0.073 release 1.1 (sign-off)
     - 0
     - 0
     - 188,197, 381,273 and 390,686
   * - 18
     - bd18889
     - tile and slice, released
     - release 1.0's tile and release 1.1's slice timed at 6.0 ns (sign-off timing group)
     - -0.035 tile, -0.448 slice (sign-off)
     - -0.054 tile, -2.226 slice
     - +0.098 tile, +0.073 slice (sign-off)
     - not run
     - not run
     - 188,197 and 390,686
   * - 19
     - bd18889
     - slice, fresh top at 6.0 ns
     - global route
     - +0.224
     - 0
     - +0.100
     - 0
     - not run
     - 435,059 (69.7%)
   * - 20
     - 2029f33
     - tile, release 1.2
     - timing ECO on release 1.0's routed tile, then sign-off
     - +0.071 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - 188,255
   * - 21
     - uncommitted, between fbc4271 and 9fa3c3a
     - slice, release 1.2
     - timing ECO on the flow's parasitics, sign-off timing group
     - -0.109 (sign-off)
     - -0.460
     - +0.080 (sign-off)
     - 0
     - 0
     - not measured
   * - 22
     - 9fa3c3a
     - slice, release 1.2
     - timing ECO with the flags pulled, sign-off timing group
     - -0.481 (sign-off)
     - -2.911
     - +0.075 (sign-off)
     - 0
     - 0
     - 394,821 (63.3%)
   * - 23
     - 2029f33
     - slice, release 1.2
     - timing ECO on sign-off's parasitics, sign-off timing group
     - +0.087 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 390,853
   * - 24
     - 7a365d6
     - tile and slice, release 1.2
     - whole sign-off of both levels, own checks at 6.0 ns
     - +0.071 tile, +0.087 slice (sign-off)
     - 0
     - +0.098 tile, +0.077 slice (sign-off)
     - 0
     - 0
     - 188,255 and 390,853
   * - 25
     - e49a8da (clean clone)
     - tile, slice, release 1.1 and release 1.2
     - make signoff of all three releases, then sign-off with --release on release 1.2
     - +0.268 tile, +0.505 slice, +0.218 release 1.1, +0.071 and +0.087 release 1.2 (sign-off)
     - 0
     - +0.098 tile, +0.052 slice, +0.073 release 1.1, +0.098 and +0.077 release 1.2 (sign-off)
     - 0
     - 0
     - 188,197, 381,273, 390,686, 188,255 and 390,853
   * - 26
     - 3b8cd97
     - release 1.0's tile, release 1.1's slice
     - power baseline in sustained operation (sign-off power group): tile 22.472 mW, top 99.603 mW, slice 189.49 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - 188,197 and 390,686
   * - 27
     - 3b8cd97
     - release 1.0's tile, release 1.1's slice
     - the flow's extraction at sign-off's corners against sign-off's parasitics, timing of the final databases
     - +0.247 tile, +0.214 slice (layer factors)
     - 0
     - +0.090 tile, +0.075 slice
     - not run
     - not run
     - 188,197 and 390,686
   * - 28
     - d6ac2e6
     - release 1.3's tile and slice
     - power-recovery ECO with spares, sign-off: tile PASS, slice open on its power goal (187.28 mW)
     - +0.270 tile, +0.401 slice
     - 0
     - +0.092 tile, +0.045 slice
     - 0
     - 0
     - 188,612 and 380,882
   * - 29
     - 5a3a383
     - fresh top of release 1.3
     - global route
     - +0.473
     - 0
     - +0.193
     - 0
     - not run
     - 427,846
   * - 30
     - 413bed1
     - release 1.3's top with spares
     - weight words rerouted at double spacing
     - not run
     - not run
     - not run
     - 0
     - 0
     - 391,673
   * - 31
     - b3cc6e7 and 3e7bee8
     - all four releases, clean clone
     - make signoff; release 1.3's release runs: tile PASS, slice fails its power goal
     - +0.270 tile, +0.401 slice (release 1.3)
     - 0
     - +0.092 tile, +0.045 slice (release 1.3)
     - 0
     - 0
     - 188,612 and 380,882 (release 1.3)
   * - 32
     - 98af0c2
     - release 1.3's top
     - toggle rates in the traffic window; sign-off's power of three banks that hold their value (2.82 mW)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 380,882
   * - 33
     - 4f807d4
     - all four releases, clean clone
     - make signoff again after the make rule's fix; release 1.3's release runs: tile PASS, slice fails its power goal
     - +0.270 tile, +0.401 slice (release 1.3, sign-off)
     - 0
     - +0.092 tile, +0.045 slice (release 1.3, sign-off)
     - 0
     - 0
     - 188,612 and 380,882 (release 1.3)
   * - 34
     - 0a4f738, 2b35313 and 4dfb3b6
     - all levels that CI builds, clean clone
     - make ci timed step by step, before and after the parallel CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 35
     - 8a9a3d9
     - slice, release 1.4
     - mapping on release 1.3's routed slice, before routing
     - +1.285 at the pending flag (estimated wires)
     - 0
     - +0.388 at the pending flag
     - not run
     - not run
     - 380,882
   * - 36
     - 8a9a3d9
     - slice, release 1.4
     - metal-only ECO to GDS and sign-off; SIGNOFF PASS
     - +0.391 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0
     - 0
     - 380,882
   * - 37
     - 2b35313
     - all five releases, clean clone
     - make signoff; release runs of dbf_tile_lp and dbf_slice_cancel: SIGNOFF PASS both
     - +0.270 tile (release 1.3), +0.391 slice (release 1.4, sign-off)
     - 0
     - +0.092 tile, +0.045 slice (sign-off)
     - 0
     - 0
     - 188,612 and 380,882 (release 1.4)
   * - 38
     - ed71c3a
     - tile and slice, release 1.5
     - first synthesis at one lane, before and after the derivative's patch
     - not run
     - not run
     - not run
     - not run
     - not run
     - 81,666 and 154,701 (synthesis)
   * - 39
     - ed71c3a
     - slice, release 1.5
     - floorplan judged at global route, with its congestion picture
     - +0.589
     - 0
     - +0.089
     - 0
     - not run
     - 241,529 (placed)
   * - 40
     - ed71c3a
     - tile and slice, release 1.5
     - routed build and sign-off; SIGNOFF PASS both
     - +0.303 tile, +0.414 slice (sign-off)
     - 0
     - +0.037 tile, +0.038 slice (sign-off)
     - 0
     - 0
     - 98,355 and 266,628
   * - 41
     - f0a426e
     - CI, clean clone
     - make ci with release 1.5: passed in 693 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 42
     - 0b2de9b
     - all six releases, clean clone
     - make signoff; release runs of dbf_tile_l1 and dbf_slice_l1: SIGNOFF PASS both
     - +0.303 tile, +0.414 slice (release 1.5, sign-off)
     - 0
     - +0.037 tile, +0.038 slice (sign-off)
     - 0
     - 0
     - 98,355 and 266,628 (release 1.5)
   * - 43
     - 0bc6eb6
     - slice, release 1.6
     - bench and sign-off's function checks: 12 runs pass with the probes; mutants 29/30 and 19/20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 44
     - 8614cde
     - slice, release 1.6
     - trial synthesis and seven floorplans at global route; the last with no overflow
     - +0.422 (global route)
     - 0
     - +0.183
     - 0
     - not run
     - 155,604 (synthesis)
   * - 45
     - 290d7ca
     - tile and slice, release 1.6
     - routed build and sign-off; SIGNOFF PASS both
     - +0.263 tile, +0.424 slice (sign-off)
     - 0
     - +0.055 tile, +0.072 slice (sign-off)
     - 0
     - 0
     - 98,536 and 322,726
   * - 46
     - e872a19
     - CI, clean clone
     - make ci with release 1.6: passed in 1,249 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 47
     - e872a19
     - all seven releases, clean clone
     - make signoff; release runs of dbf_tile_sp and dbf_slice_sp: SIGNOFF PASS both
     - +0.263 tile, +0.424 slice (release 1.6, sign-off)
     - 0
     - +0.055 tile, +0.072 slice (sign-off)
     - 0
     - 0
     - 98,536 and 322,726 (release 1.6)
   * - 48
     - 2728dc2
     - slice bench, every release
     - control port judging a request at its start; test=core_reset fails on the old port and passes on the new one
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 49
     - 49993f9
     - the seven slices
     - routed build of every slice with the fixed port and sign-off with --record; SIGNOFF PASS but release 1.3's, open on its power goal
     - +0.038 (release 1.2) to +0.603 (release 1.0), sign-off
     - 0
     - +0.041 (release 1.5) to +0.082 (releases 1.3 and 1.4), sign-off
     - 0
     - 0
     - 266,016 (release 1.5) to 401,538 (release 1.2)
   * - 50
     - 7d68451
     - all seven releases, clean clone
     - own checks on the new slices (four misses listed); make signoff: every verdict as in run 49, exit 2 on two hand-off read-backs
     - as run 49
     - 0
     - as run 49
     - 0
     - 0
     - as run 49
   * - 51
     - 7d07744
     - CI, clean clone
     - make ci with every slice laid out again: passed in 1,442 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 52
     - b7f38ff
     - slices of releases 1.5 and 1.6
     - cause of release 1.6's failing read-back (an output fed from another output's net), the read-back's new rules, the port-net ECO on both routed slices, sign-off with --record: SIGNOFF PASS
     - +0.465 (release 1.5), +0.581 (release 1.6), sign-off
     - 0
     - +0.041 (release 1.5), +0.071 (release 1.6), sign-off
     - 0
     - 0
     - as run 49
   * - 53
     - b7f38ff
     - all seven releases, clean clone
     - make signoff ended with status 0 in 8,031 s: every verdict PASS but release 1.3's slice, open on its power goal; every read-back passes
     - as runs 49 and 52
     - 0
     - as runs 49 and 52
     - 0
     - 0
     - as run 49
   * - 54
     - 533c3ce
     - CI, clean clone
     - make ci with the port-net ECO and the read-back's new rules: passed in 1,170 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 55
     - 6290e1c
     - all seven releases, clean clone
     - make handoff ended with status 0 in 689 s: every release's views READ-BACK PASS (121 checks, 124 for 1.5 and 1.6); the grade tile's views are now built ahead of the grade slice's start
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 56
     - 6290e1c
     - all seven releases, clean clone
     - make --shuffle=20261226 handoff, prerequisites in random order: status 0 in 650 s, every read-back PASS, DEFs as run 55
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 57
     - 57f378e
     - CI, clean clone
     - make ci with the completed prerequisites: passed in 1,241 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
