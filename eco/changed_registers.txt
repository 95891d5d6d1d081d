# Registers whose next state the channel mask changes, and the new ones (by instance name).
# The ECO copies these registers' fan-in cones from the patched netlist; any other register whose
# next state differs from the layout's stops the ECO.
u_apb.pready*
u_apb.pslverr*
u_apb.prdata*
u_apb.staging*
u_apb.transfer*
u_apb.irq_status*
u_apb.irq_enable*
u_apb.u_cfg.shadow*
u_apb.u_cfg.configured*
u_map.group*.column[0]*
u_merger.prim_rx*.u_rx.write_ptr*
u_merger.prim_rx*.u_rx.count*
u_merger.prim_rx*.u_rx.in_ready*
