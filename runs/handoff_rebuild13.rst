Hand-off views of rebuild 13
============================

``make handoff HANDOFF_BUILD=<rebuild 13's build folder> HANDOFF_ECO=absent`` was
run at the commit that added the target, on the outputs of clean rebuild 13. The
ECO views were left out, because rebuild 13 holds no ECO. A second run pointed
the ECO variables at the frozen outputs as well, only to take the ECO half of
the script through every step. It gave the same lines for eco as for frozen.

The first trial took the netlist without supply pins from the flow
(6_final.v). Against the netlist that sign-off read it failed:

::

  check_views: FAIL, netlist 6_final.v against final.v: 134 instances of sign-off's
  netlist missing: ANTENNA_1, ANTENNA_10, ANTENNA_100, ANTENNA_101, ANTENNA_102 and 129 more

The flow writes its final netlist without the antenna diodes, 134 in the tile
and 501 in the top. The hand-off therefore writes both netlists itself from
the database that sign-off read, leaving out only the cells without a signal
pin (fill and tap cells). Both then equal sign-off's, instance by instance and
pin by pin.

==========================  ==============================  ==============================
view                        flow's 6_final.v                written from the database
==========================  ==============================  ==============================
eg_tile netlist             134 instances missing           19,254 instances, equal
eg_finder netlist           501 instances missing           24,975 instances, equal
==========================  ==============================  ==============================

The other checks passed on rebuild 13:

::

  handoff: frozen: abstract eg_tile.lef matches eg_tile.gds: outline 353.065 x 706.135 um, 276 pins, 325 pin shapes
  handoff: frozen: cell eg_tile of eg_finder.gds equals eg_tile.gds: 11 layers, 186311 placements
  handoff: frozen: eg_tile func SDC read alone, slack at ss_100C_1v60 setup 0.616 ns and hold 0.492 ns, as with the arrival procedures
  handoff: frozen: eg_finder func SDC read alone, slack at ss_100C_1v60 setup 0.114 ns and hold 0.216 ns, as with the arrival procedures
  handoff: frozen: eg_finder sign-off verdict PASS
  handoff: frozen: flat timing, setup and hold met in every session

The reference registers that the hand-off SDC files name are those that sign-off
chose at the slow corner (u_link_align/g_link[5].u_fifo/count[2]$_DFF_PN0_ for
clk and u_ctrl_port/staged_threshold[2]$_DFFE_PN0P_ for ctrl_clk at the top,
as in sign-off's effective SDC). The sessions reproduce them only when the
SPEF is read with its own path divider (|). Read with the default one, OpenROAD
gave over 1,000 warnings of SPEF instances not found (STA-1648) and chose other
registers (u_merge_sort/active$_DFFE_PN0P_ for clk).

Not checked: the flat timing folder is taken as it stands, since its reports do
not name the netlists and parasitics that they read. The fast-corner reference
registers of sign-off are not reproduced by the hand-off SDC files.
