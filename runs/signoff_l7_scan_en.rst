Scan enable timed in shift mode
===============================

``scan_en`` reaches 8,382 SE pins in r5-eco: 8,236 on scan flops and 146 on the clock gates' test enables. It gets there through a tree of 254 buffers, the port's input buffer among them, five deep to the farthest pin. The functional mode holds ``scan_en`` at 0 by case analysis, and until now the shift mode held it at 1, so neither mode timed that tree. On the tester, ``scan_en`` falls between the last shift edge and the capture edge and rises again after capture, so an SE pin that switches late fails the pattern.

Change
------

The shift mode's SDC no longer holds ``scan_en``. The port keeps the budget it already had with the scan inputs, 30% of the 10 ns shift period against ``clk`` (``-max 3000``, ``-min 0``, from the mean clock arrival at the registers), so its paths to every SE pin now get setup and hold checks at both corners. The SDC gives the reason beside the port. Its paths to the four ``token_clk`` scan flops (``u_pacer.tick_gray``) are timed from ``clk``, since the tester drives both clocks from one cycle in this mode. The functional mode keeps its case analysis at 0 and is unchanged.

The D and SI pins were already timed in shift mode, because the scan flop's checks on them don't depend on SE. The new endpoints are the 8,382 SE pins and nothing else. Each of the 17,737 hold slacks that the two modes share is the same in both, to within 5 fs at FF and exactly at SS and TT.

Run
---

``signoff run signoff/psch.toml -D variant=r5-eco --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff/l7 -j 4`` (signoff 1.6d) on r5-eco's database, with the new shift SDC in the working tree, from 02:57 to 03:10 on 2026-12-26::

   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  electrical   13 of 13 items passed, 309 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 310 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 310 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  exceptions   3 of 3 items passed, 781 s
   PASS  constrained  19 of 19 items passed, 781 s
           note: timed by set_max_delay alone, with no port budget: rst_n, token_rst_n
   PASS  clocks       16 of 16 items passed, 781 s
   PASS  sdc          23 of 23 items passed, 781 s
   figures: period_ns=1.25 setup_slack_ns=0.022266 hold_slack_ns=0.005427 timed_endpoints=43864 exceptions=13 excepted_endpoints=40 max_delays_ns=1.25
   SIGNOFF PARTIAL psch (not signed off): 8 passed; ...

The timed endpoints rose from 35,482 to 43,864, by exactly the 8,382 SE pins, and the exceptions fell from 14 to 13 with the case analysis gone. Worst setup and hold are r5-eco's: setup +22.27 ps and hold +5.43 ps, both at their usual endpoints.

Figures
-------

Slack of the ``scan_en`` paths in shift mode, from sign-off's endpoint list (``timing/shift/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, SE of a flop
     - hold, SE of a flop
     - setup, SE of a clock gate
     - hold, SE of a clock gate
   * - SS
     - +6,220.8 ps (``u_pacer.tick_gray[3]``)
     - +38.5 ps (``u_tx_queue.g_order[3].bits[2]``)
     - +6,237.5 ps (``u_pull_queue.g_pool_entry[6].u_gate``)
     - +183.6 ps (``u_tx_queue.g_order[17].u_order_gate``)
   * - TT
     - +6,405.5 ps
     - +23.8 ps
     - +6,412.7 ps
     - +127.4 ps
   * - FF
     - +6,509.1 ps
     - +15.6 ps (``u_tx_queue.g_order[0].bits[8]``)
     - +6,506.3 ps (``u_pull_queue.g_pool_entry[7].u_gate``)
     - +95.9 ps (``u_tx_queue.g_order[17].u_order_gate``)

Hold to the SE pins is the thin side. Its worst pins sit behind the transmit queue's order gates, whose clocks arrive about 35 ps after the mean arrival that the port's budget counts from, while the tree reaches them in 61 ps at FF. With ``-min 0`` the tester may switch ``scan_en`` right at the clock edge, so the 15.6 ps is the tree's own margin. It is above the 6 ps that the chip's flat timing can take from a block, so the ECO does not repair hold in shift mode.

Paths
-----

We read the paths in an OpenSTA session of our own on sign-off's inputs from this run (its database, SPEF and Liberty, the shift SDC, propagated clocks, on-chip variation and clock gating checks enabled). Its slacks equal the endpoint list above. The farthest SE pin is the one with the latest arrival, ``u_pull_queue.g_pool_entry[4].stored_word[52]`` at both corners, and the farthest clock gate is ``u_pull_queue.g_pool_entry[7].u_gate``.

Setup to the farthest flop at SS (``report_checks``, ps)::

                              3000.0000 3354.7915 v input external delay
        1    1.3044   16.4937    2.7665 3357.5581 v scan_en (in)
        3    6.5584   20.1282   40.8606 3398.4187 v input178/Y (BUFx12_ASAP7_75t_R)
       15   41.5815   92.2272   47.5171 3445.9358 v place9021/Y (BUFx5_ASAP7_75t_L)
        8    7.7129   43.4091  119.6800 3565.6157 v place9006/Y (BUFx2_ASAP7_75t_L)
       59   77.1149   75.7990   48.6440 3614.2598 v place8999/Y (BUFx10_ASAP7_75t_L)
      ...
                     165.0385   44.0292 3849.0940 v u_pull_queue.g_pool_entry[4].stored_word[52]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                               -70.3231 10200.9570   library setup time
                                        6351.8628   slack (MET)

The same pin at FF arrives at 3,572.9 ps (366 ps after the reference clock pin, against 494 ps at SS) with +6,534.3 ps of setup slack. The farthest clock gate at SS::

                              3000.0000 3354.7915 ^ input external delay
                     148.2610    6.1422 3805.2356 ^ u_pull_queue.g_pool_entry[7].u_gate.u_gate/SE (ICGx2_ASAP7_75t_R)
                      28.5133    5.5067 10165.0645 ^ u_pull_queue.g_pool_entry[7].u_gate.u_gate/CLK (ICGx2_ASAP7_75t_R)
                               -90.6110 10044.4531   library setup time
                                        6239.2178   slack (MET)

and at FF it has +6,506.3 ps. Hold to the worst flop and clock gate at FF::

                                 0.0000  182.0877 v input external delay
                      44.7332    2.0147  242.9567 v u_tx_queue.g_order[0].bits[8]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                       9.4781    1.1617  217.4623 ^ u_tx_queue.g_order[0].bits[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 8.0000  225.4623   clock uncertainty
                                 1.8520  227.3144   library hold time
                                          15.6424   slack (MET)

                                 0.0000  182.0877 v input external delay
                      49.8644    5.5231  249.0033 v u_tx_queue.g_order[17].u_order_gate.u_gate/SE (ICGx2_ASAP7_75t_R)
                      14.8804    1.6774  165.1044 ^ u_tx_queue.g_order[17].u_order_gate.u_gate/CLK (ICGx2_ASAP7_75t_R)
                               -20.0249  153.0795   library hold time
                                          95.9238   slack (MET)

Clock gates
-----------

OpenSTA times a clock gate's SE with ``scan_en`` free. The ICG's Liberty gives SE its own setup and hold against CLK, and the report names the gate a ``rising clock gating-check end-point clocked by clk``. With SE held at 1, as before, OpenSTA passed no rising edge through a gate and sign-off timed the registers behind it on its own. With SE free the gated clocks propagate as in the functional mode. The same registers were timed either way, since the endpoint count grew by the SE pins alone.

What was not run
----------------

Only the timing checks ran, on r5-eco's layout, which was built and repaired with the earlier constraints. The flow's own SDC already leaves ``scan_en`` free at the functional period, and is unchanged. A whole sign-off run with this SDC has not been made.
