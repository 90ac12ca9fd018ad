Useful skew, finer balance and test-mode hold (pass-8), stopped in ECO round 1
=============================================================================

Pass-8 is ``make signoff`` in a clean checkout of commit ``f7bf300``.
Its build was seeded with pass-7's outputs from synthesis to the tree (``runs/pass7.rst``): ``make`` found their inputs unchanged by content stamp and started at the balance stage.
The first rows of its stage table are pass-7's.
It differs from pass-7 in two stages: the balance stage (finer delay step, residual branch 0.25 ns early; ``runs/trial8.rst``) and the ECO rounds (hold repair with ``test_mode`` set).
It ran beside pass-7's own checks and sign-off run and trials 8e and 8f, at nice 2.
It was stopped at 09:08 UTC during ECO round 1's detailed route: after the tree its insertion on Metal4's clock RC read 3.649 ns, over the 3.5 ns limit, and pass-9 (``fec35de``) fixes that at its cause.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - pass-7
     - pass-8
   * - balance: latest sink before balancing, target
     - 3.880 ns, 3.730 ns
     - 3.880 ns, 3.730 ns
   * - balance: leaf delay cells
     - 1,292
     - 2,172
   * - cts: WNS, TNS
     - -0.107 ns, -0.63 ns
     - -0.013 ns, -0.02 ns
   * - global route: WNS, TNS
     - -0.613 ns, -12.73 ns
     - -0.394 ns, -3.60 ns
   * - global route: hold fast, slow
     - +0.007 ns, -0.141 ns
     - +0.050 ns, -0.033 ns
   * - clock after the tree, Metal4 clock RC: insertion, skew
     - not run
     - 3.649 ns, 0.464 ns
   * - route stage wall time; antenna nets left
     - 4,469 s; 86
     - 2,282 s; 90
   * - sign-off's extraction of the routed database: setup WNS, TNS
     - -1.017 ns, -71.40 ns
     - -0.837 ns, -56.17 ns

ECO round 1, lines of its log (``build/flow/logs/5_3_eco.log``), ns::

    step                                      setup     tns  hold_fast  hold_slow
    sign-off extraction, 3 chain cells out   -0.837   -56.17    -1.285     -2.825
    repair_design                            -2.265   -90.53    -1.285     -2.825
    repair_timing -setup                     -0.378    -3.67    -1.285     -2.825
    repair_timing -hold                      -0.378    -3.67     0.052      0.105
    test mode                                     -        -     0.047      0.105
    test mode, hold repair                        -        -     0.052      0.105

* repair_design's line is worst at the bank registers' reset (recovery); setup repair mends it.
* With ``test_mode`` set the worst hold read +0.047 ns at the fast corner, within the 0.05 ns margin; the test-mode repair took it to +0.052 ns.
* The round's detailed route stopped three times with DRT-1231 (pins without access point) before the run was stopped.
* The line after repair is an estimate; pass-7 read -0.555 ns there and -0.483 ns on sign-off's extraction of the result.
