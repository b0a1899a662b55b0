Run r17: the layout of the current RTL
======================================

r17 lays out the RTL with the spill repairs (commit 2786552, unchanged since) with the flow of commit ead8873, which holds back 10% of M6 in global routing in place of 25% (record r15-r16). It is a clean clone of ead8873 whose build folder took r16's databases and stamps through placement, because no input of those stages differs between r16's commit and ead8873. ``make build/zws_top/7_eco.odb THREADS=8`` then ran from the tree stage, starting at 07:38.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup on ``clk_core`` at SS
     - Hold at FF
     - Margin (table)
     - Time
   * - placement (r16)
     - +95.5
     - -
     - 95
     - as r16
   * - tree
     - +52.7
     - +1.4
     - 35
     - 36.4 min, trial route 373 s
   * - global route
     - +11.4
     - +7.6
     - 10
     - 19.0 min, route 244 s, 0 overflow and 0 marked edges
   * - shift-mode hold repair after global route
     - -0.9 (func)
     - +4.9
     - -
     - 7.0 min
   * - detailed route, finish, extraction (``6_final``)
     - -46.1, TNS -3,351.9
     - +3.5
     - -
     - routing 88.2 min at 23.7 GB
   * - ECO plan, repair and check
     - +10.2 (check +10.22)
     - met
     - -
     - 29.5 min

The tree stage's trial route took 373 s at 8 threads, where r16's ran 2 h 35 min without finishing. The router's passes had 48,991, 6,663, 4,505, 119, 9, 1, 1 and 0 violations (r14: 51,472 to 0 in six passes), and the finish stage wrote 118,648 cells.

Setup fell by 45 ps from the global-route estimate after the shift-mode repair to the extraction, more than the 10 ps margin allows and more than r14's 37.2 ps. The worst path at SS on ``6_final`` runs from the input ``m_axi_arready`` to ``m_axi_araddr[39]``, through a hold buffer of 128 ps (``hold26533``, BUFx2 RVT) that hold repair put on the input net:

.. code-block:: text

   1.92 1096.69 ^ m_axi_arready (in)
 128.02 1276.61 ^ hold26533/Y (BUFx2_ASAP7_75t_R)
 116.93 1393.54 ^ clone21836/Y (OA21x2_ASAP7_75t_R)
   0.05 1601.53 v m_axi_araddr[39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
         -46.09   slack (VIOLATED)

The ECO's plan took setup to +10.2 ps with 881 new cells and hold met at SS and FF, and its check passed in func mode (setup +10.22 ps, hold met, 0 slew violations) and in shift mode (hold met). Its replay did not route. Each of its four tries stopped on a scan pin without an access point (DRT-1231) on a cell that the list had not touched, and each next try rerouted that cell's nets as well: the SE pin of ``u_regs.cfg_desc_base[23]``, then the SI pins of ``u_ingress.command[3]``, ``u_desc_cache.candidates_held[245]`` and ``u_desc_cache.g_zone[42].zone_tag[4]``. The last try had routed two passes (11,089 and 284 violations) before its stop. The stage ended with ``eco: no route after 4 tries`` at 13:47, so ``7_eco`` was not written, and no sign-off was run.

Open: the replay's retry rule meets a new pin at each try, as r14's did twice. Rerouting the nets of every cell beside a new one before the first try, or raising the number of tries, was not tried. The 45 ps lost from global route to extraction is also open. r17's build folder keeps every database through ``6_final`` and the checked change list.
