Runs
====

Every run that decided something, newest last. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% OCV and 250 ps setup uncertainty. Before the
clock tree they use ideal clocks and placement-estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - place-1
     - before 1a74798
     - detailed placement
     - -0.321
     - not kept
     - not timed
     - not routed
     - not run
     - not kept
     - not kept
   * - place-2
     - 1a74798
     - detailed placement
     - +0.043
     - 0.000
     - not timed
     - not routed
     - not run
     - 835,861
     - 50,379
   * - route-1
     - before 383dcf8
     - GDS, sign-off run full-1
     - +0.072
     - 0.000
     - +0.050
     - 0
     - 4
     - 991,063
     - 55,818
   * - route-2
     - 383dcf8
     - GDS, sign-off run full-2
     - +0.009
     - 0.000
     - +0.045
     - 0
     - 4
     - 990,853
     - 55,761
   * - route-3
     - 5c157d2
     - GDS, sign-off run full-3
     - -0.034
     - -0.034
     - +0.051
     - 0
     - 0
     - 1,001,534
     - 56,075
   * - route-4
     - a920eb8
     - GDS, sign-off runs full-4 and full-5
     - +0.219
     - 0.000
     - +0.050
     - 0
     - 0
     - 995,953
     - 55,782
   * - route-5
     - 45db79f
     - GDS, whole sign-off run, record failed
     - +0.108
     - 0.000
     - +0.050
     - 0
     - 0
     - 993,740
     - 55,750
   * - route-6
     - 6963893
     - GDS, whole sign-off run, electrical and record failed
     - +0.008
     - 0.000
     - +0.036
     - 0
     - 0
     - 995,157
     - 55,929
   * - route-7
     - 22fdf36
     - GDS, whole sign-off run stopped after electrical failed
     - +0.121
     - 0.000
     - +0.034
     - 0
     - not run
     - not kept
     - not kept
   * - release-1.0
     - 0982323
     - GDS, hand-off views, whole and release sign-off runs
     - +0.120
     - 0.000
     - +0.036
     - 0
     - 0
     - 995,694
     - 55,998
   * - tree-1
     - 51aad42 and trials before it
     - tree stage on release 1.0's placement
     - +0.131
     - 0.000
     - +0.043
     - not routed
     - not run
     - not kept
     - not kept
   * - route-8
     - c597bb7
     - detailed routing, stopped in the first ECO round
     - -0.123 at global route
     - -0.202 at global route
     - +0.033 at global route
     - 0
     - not run
     - not kept
     - not kept
   * - route-9
     - 51aad42
     - GDS, whole sign-off run (record failed)
     - +0.124
     - 0.000
     - +0.054
     - 0
     - 0
     - 899,837
     - 55,726
   * - route-10
     - 5d52ff1
     - global route, stopped
     - +0.035 at global route
     - 0.000 at global route
     - +0.008 at global route
     - 0
     - not run
     - not kept
     - not kept
   * - route-11
     - 25be2d4, 0d7a1c6
     - global route, stopped with EST-0104
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not kept
     - not kept
   * - release-1.1
     - 8f3ab51 to 57d29f1
     - GDS, hand-off views, whole and release sign-off runs
     - +0.179
     - 0.000
     - +0.052
     - 0
     - 0
     - 899,774
     - 55,574
   * - route-x1
     - c34c13b (work tree)
     - final database, sign-off without the decks
     - +0.246
     - 0.000
     - +0.030
     - 0
     - not run
     - 932,040
     - not kept
   * - route-x3
     - c34c13b (work tree)
     - global route
     - -0.017
     - -0.017
     - +0.054
     - 0
     - not run
     - not kept
     - not kept
   * - release-1.2-s1
     - c34c13b
     - GDS, hand-off views, whole sign-off run (record failed), own checks
     - +0.112
     - 0.000
     - +0.050
     - 0
     - 0
     - 937,450
     - not kept
   * - eco-rehearsal-s1
     - 2b165f2 on release-1.2-s1
     - metal-only ECO, whole sign-off run (record failed, then recorded)
     - +0.113
     - 0.000
     - +0.050
     - 0
     - 0
     - 937,450
     - not kept
   * - release-1.2
     - 913f691
     - GDS, hand-off views, whole and release sign-off runs, own checks
     - +0.220
     - 0.000
     - +0.050
     - 0
     - 0
     - 937,459
     - 57,630
   * - eco-rehearsal
     - 913f691 on release-1.2
     - metal-only ECO, whole sign-off run
     - +0.220
     - 0.000
     - +0.050
     - 0
     - 0
     - 937,459
     - 57,630
   * - rev2-dev
     - ad4e7ac on release-1.2
     - metal-only ECO of revision 2, views, own checks, sign-off (first list whole, second list recorded)
     - +0.224
     - 0.000
     - +0.050
     - 0
     - 0
     - 937,459
     - 57,630
   * - release-1.3
     - 0dc02e9
     - base rebuilt with GDS and views, revision 2 by metal-only ECO with views, whole sign-off runs of both, release runs, own checks
     - +0.225
     - 0.000
     - +0.050
     - 0
     - 0
     - 937,459
     - 57,630
   * - power-rate
     - 6a1ae6c on release-1.3
     - no layout change: power of revision 2's final netlist at the operating rate, in idle, at peak and on the sign-off workload, with the SRAM clock energy counted; sign-off power and ir at the corrected power
     - +0.225
     - 0.000
     - +0.050
     - 0
     - 0
     - 937,459
     - 57,630
   * - rev3-tree
     - f46488b
     - revision 3 through the tree stage, with power at synthesis and at the tree stage; global route failed on a rebuffer chain
     - +0.043
     - 0.000
     - +0.016
     - not routed
     - not run
     - 936,657
     - not kept
   * - rev3-route
     - 69d6159
     - revision 3 routed with two ECO rounds, own checks, whole sign-off (29 passed, record failed, mutants open), power at the operating rate (its phase check failed)
     - +0.161
     - 0.000
     - +0.055
     - 0
     - 0
     - 947,550
     - not kept
   * - rev3-repair
     - d0d047c
     - revision 3 laid out again after the register file and assertion repairs, with three ECO rounds; whole sign-off passed (31 checks), own checks but check-scan-enable passed, power at the operating rate
     - +0.175
     - 0.000
     - +0.052
     - 0
     - 0
     - 947,930
     - not kept
   * - rev3-scan
     - cc938b0
     - revision 3's three ECO rounds again from rev3-repair's routed database, with planned scan enable tree nets kept out of the fanout repair; whole sign-off passed (31 checks), every own check passed, power at the operating rate run alone (its phase check failed)
     - +0.195
     - 0.000
     - +0.053
     - 0
     - 0
     - 947,937
     - not kept
   * - eco-rehearsal-rev3
     - cc938b0 database, ECO stage of a00761f
     - metal-only ECO rehearsed on rev3-scan (a clone on a unit gate's branch and on the free branch, four inverter pairs); ECO sign-off passed 29 checks and failed mutants before the extra benches joined its configuration; mutants and coverage passed after
     - +0.195
     - 0.000
     - +0.053
     - 0
     - 0
     - 947,937
     - not kept
