Runs
====

Each trial row is a run of the flow through placement at 943 ps on the planned floorplan. WNS and TNS are the
slow-corner setup figures of the placed database with ideal clocks, and the overflow is global placement's
final density overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Core (um)
   * - trial-1
     - f3c6341
     - detailed placement
     - -625
     - -1,202
     - not run
     - 0.10
     - not run
     - 16,354
     - die 485.9 x 245.2
   * - trial-2
     - e2775b6
     - detailed placement
     - -296
     - -140
     - not run
     - 0.10
     - not run
     - 17,156
     - 481.5 x 240.8
   * - trial-3
     - 6d7150b
     - detailed placement
     - -283
     - -77
     - not run
     - 0.10
     - not run
     - 16,675
     - 479.5 x 239.8
   * - trial-4
     - a5ae6ce
     - detailed placement
     - -244
     - -66
     - not run
     - 0.10
     - not run
     - 17,349 (global placement)
     - 479.4 x 239.7

   * - trial-5
     - 0b17945
     - detailed placement
     - -84
     - -1.7
     - not run
     - 0.10
     - not run
     - 15,364 (synthesis)
     - 480.3 x 240.0

   * - trial-6
     - 9f8a1ed
     - detailed placement
     - -123
     - -5.7
     - not run
     - 0.10
     - not run
     - 15,326 (synthesis)
     - 480.2 x 240.0

   * - trial-7
     - e4d2d5c
     - detailed placement
     - -94
     - -2.9
     - not run
     - 0.10
     - not run
     - 15,093 (synthesis)
     - 479.3 x 239.8

   * - trial-8
     - cd72d9c (branch int8)
     - detailed placement
     - -117
     - -16.0
     - not run
     - 0.10
     - not run
     - 15,089 (synthesis)
     - 479.3 x 239.8

   * - trial-9
     - 9b508d7
     - detailed placement
     - -77 (-73 with BUFx2 port buffers)
     - -2.4 (-3.7)
     - not run
     - 0.10
     - not run
     - 15,115 (synthesis)
     - 479.4 x 239.8

   * - trial-10
     - 0e59774
     - detailed placement
     - -26.4
     - -0.04
     - not run
     - 0.10
     - not run
     - 15,051 (synthesis)
     - 479.1 x 239.5

   * - tree-1
     - a5ae6ce, flow d5327e8
     - detailed route, stopped at 60% of its first iteration
     - -244 (placed); -498 after the tree, not repaired
     - not repaired
     - 19,175 endpoints, -171 ps at FF, not repaired
     - 0 (global route)
     - 26,591 (detailed route, unfinished)
     - 17,646 (after the tree)
     - 479.4 x 239.8

   * - tree-2
     - 0b17945, flow c94e71e
     - global route
     - -23.5 after the tree; -70 at global route
     - -0.14 after the tree; -6.5 at global route
     - met after the tree (+5 ps margin, 7,575 buffers); -11 ps at global route
     - 0 (global route)
     - not run
     - 17,584 (after the tree)
     - 480.3 x 240.0

   * - route-1
     - 0b17945, flow c94e71e
     - GDS and the whole sign-off run (detailed route cut after 2 iterations)
     - -123.6 at SS, func (sign-off)
     - -28.8 (1,035 endpoints)
     - -16.4 ps at FF, 349 endpoints
     - 0 (global route)
     - 8,240 (router), 357 shorts (sign-off)
     - 17,584 (after the tree)
     - 480.3 x 240.0

   * - route-2
     - 0e59774, flow 4217bcb and the fixes of its record
     - GDS and sign-off of every check, in --only runs (the ECO's detailed route ran out of memory)
     - -39.4 at SS, func (sign-off)
     - -1.154 (83 endpoints)
     - -13.2 ps at FF, 34 endpoints
     - 0 (global route)
     - 0 (router); routing, drc and lvs pass (sign-off)
     - 17,218 (routed)
     - 479.1 x 239.5

   * - tree-3
     - 0e59774, flow bdb5725
     - global route (stopped, the output-flop move taken out)
     - -38.9 at global route
     - -1.634 at global route (213 endpoints)
     - met at global route (zero margin after a rerun)
     - 0 (global route)
     - not run
     - 17,258 (after the tree)
     - 479.1 x 239.5

   * - route-3
     - 0e59774, flow 01edf86
     - GDS, then the ECO and its detailed route (0 violations); no sign-off run (rows 0.5 um inside the macro keep-out)
     - -52.7 routed (flow's report); -42.8 after the ECO and its route
     - -4.944 routed (284 endpoints); -1.233 after the ECO
     - -7.5 ps routed; -2.9 ps after the ECO
     - 0 (global route)
     - 0 (router)
     - 17,362 (routed)
     - 479.1 x 239.5

   * - route-4
     - 0e59774, flow 1113863, ``make signoff`` on a clean clone
     - GDS, the ECO (threshold-voltage swaps), the whole sign-off run and the own checks
     - -71.0 routed (flow's extraction); -28.7 on the ECO database
     - -3.583 routed; -0.056 on the ECO database
     - -49.7 ps routed; -41.2 ps on the ECO database (clock skew 102 ps)
     - 0 (global route)
     - 0 (router)
     - 17,488 (routed)
     - 479.1 x 239.5

   * - route-6
     - 0e59774, flow 044ba3f, ``make signoff`` on a clean clone (release 1.0)
     - GDS, the ECO (threshold-voltage swaps), the whole sign-off run and the own checks
     - -31.6 routed (flow's extraction); -4.4 on the ECO database
     - -1.130 routed; -0.009 on the ECO database
     - -43.5 ps routed; -31.8 ps on the ECO database (clock skew 86.6 ps)
     - 0 (global route)
     - 0 (router)
     - 17,450 (routed)
     - 479.1 x 239.5
   * - route-7
     - 0e59774, flow 47e5c67, ``make signoff`` from the tree on (route-6's placement)
     - GDS, the ECO (threshold-voltage swaps), the whole sign-off run and the own checks
     - -39.1 routed (flow's extraction); -10.9 on the ECO database
     - -2.155 routed; -0.022 on the ECO database
     - -14.3 ps routed; -5.8 ps on the ECO database (clock skew 66.1 ps)
     - 0 (global route)
     - 0 (router)
     - 17,397 (routed)
     - 479.1 x 239.5
   * - route-8
     - 0e59774, flow 5c7e663 (second ECO c26a613), ``make signoff`` on a clean clone
     - GDS and the first ECO; the second ECO stopped in its detailed route; sign-off and the own
       checks on the first ECO's database
     - -37.3 routed (flow's extraction); +5.5 (sign-off, met) on the ECO database
     - -1.170 routed; 0 on the ECO database
     - -23.4 ps routed; -13.0 ps at FF, 113 endpoints on the ECO database (clock skew 58.1 ps, insertion 347.5 ps)
     - 0 (global route)
     - 0 (router)
     - 17,294 (routed)
     - 479.1 x 239.5
   * - route-10
     - 0e59774, flow 5c7e663 to detailed route (route-8's database), both ECOs 0e2f03e
     - both ECOs in the new order by hand; sign-off in the project's folder, own checks (route-9, the
       same with one delay cell size on 43d7875, stopped after the threshold-voltage ECO at hold -0.7 ps)
     - -32.1 after the new cells; +2.7 (sign-off, met) on the last database
     - 0 on the last database
     - -1.2 ps after the new cells; +4.2 ps at FF, met (clock skew 60.0 ps, insertion 350.7 ps)
     - 0 (global route, route-8)
     - 0 (router); 493 spacing markers on M6 and M7 at sign-off
     - 17,399 (last database)
     - 479.1 x 239.5
   * - route-11
     - 0e59774, flow 5c7e663 to detailed route (route-8's database), ECO with new cells 2f98c65,
       threshold-voltage ECO d97a184
     - both ECOs by hand, every net routed again and the tree's dummy loads taken off its latest
       branch; sign-off in the project's folder, own checks, views
     - -40.9 after the new cells; +2.6 (sign-off, met) on the last database
     - 0 on the last database
     - -0.4 ps after the new cells; +2.5 ps at FF, met (clock skew 51.3 ps, insertion 340.9 ps)
     - 0 (global route, route-8)
     - 0 (router); 0 at sign-off, SIGNOFF PASS
     - 17,395 (last database)
     - 479.1 x 239.5
   * - route-12
     - 0e59774, flow, both ECOs and sign-off of 8a8be53
     - ``make signoff`` on a new checkout with an empty build folder, every stage in one run
       (5 h 02 min): flow, both ECOs, sign-off in the project's folder, own checks
     - -37.3 routed, -40.9 after the new cells; +2.6 (sign-off, met) on the last database
     - 0 on the last database
     - -0.4 ps after the new cells; +2.5 ps at FF, met (clock skew 51.3 ps, insertion 340.9 ps)
     - 0 (global route)
     - 0 (router); 0 at sign-off, SIGNOFF PASS
     - 17,395 (last database)
     - 479.1 x 239.5
   * - route-13
     - 701b007 (CAS passes), tree 9cab649
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder; the tree stage with the fix
       run in a clone on the same placed database, then the flow from global route, both ECOs,
       sign-off and own checks
     - -64.6 routed (the ECO's reading); +6.9 after the threshold-voltage ECO (its reading); SIGNOFF PASS
     - 0 on the last database
     - -6.6 ps routed; +1.0 ps (the ECO's reading); insertion 338.5 ps, skew 43.5 ps
     - 0 (global route)
     - 0 (router); SIGNOFF PASS
     - 17,363 (last database)
     - 479.1 x 239.5
   * - route-14
     - 60facc8 (the current commit's RTL, tree and flow)
     - ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout with an empty build folder, every
       stage in one run (4 h 13 min): flow, both ECOs, sign-off, own checks; then ``make views``
     - -64.6 routed (the ECO's reading); +6.9 (sign-off, met) on the last database
     - 0 on the last database
     - -6.6 ps routed; +1.5 ps at FF, met (clock skew 43.5 ps, insertion 338.5 ps)
     - 0 (global route)
     - 0 (router); 0 at sign-off, SIGNOFF PASS
     - 17,363 (last database)
     - 479.1 x 239.5

Records: trial-1.rst to trial-10.rst, tree-1.rst, tree-2.rst, tree-3.rst, route-1.rst, route-2.rst, route-3.rst,
route-4.rst, route-6.rst, route-7.rst, route-8.rst, route-10.rst, route-11.rst, route-12.rst, route-13.rst, route-14.rst. The tree runs took a trial netlist past
placement; their overflow is global route's, and tree-1's DRC count is the router's own at the point where it
was stopped.
