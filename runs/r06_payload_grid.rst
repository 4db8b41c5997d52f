r06: payload macro grid and port buffers
========================================

Run r05 failed two sign-off checks. We read the voltage map of its ``ir`` check and the port nets of each saved
stage, and found these causes:

* ``ir``, VSS 3.07% (21.5 mV) at the low payload macro. The drop was local: the payload macros read 21.5 and
  17.9 mV while every 20 um square around them read 12 mV or less. Sign-off's power run gives each payload macro
  5.8 mW, nearly a bank macro's 6.0 mW, through a sixth of the area. Over a payload macro the grid had only M5
  straps 0.12 um wide; the core's M6 straps cross it only every 10.8 um, so the macro's current ran up to 5 um along
  thin M5 (about 3.9 ohm per um) before it reached M6.
* ``electrical``, ``mu_op_ready`` without a port buffer. The port drove a two-input AND directly from the floorplan
  on; port buffering in placement left it out, and no later stage added one. ``mu_res_data[510]`` (two loads) and
  ``test_mode`` (eight loads) were left out in the same way, though later repairs had covered the first and sign-off
  does not count the second, which is constant in every mode.

The fixes (flow commits de23dd3 and 58dd466):

* The payload macro grid has M5 straps of 0.216 um (more cuts to the macro's M4 stripes) and M6 straps of its own,
  0.288 um every 2.16 um, joined to the core's M7 straps with spread cuts (``flow/pdn.tcl``).
* Ahead of the setup repair after detailed placement, every input other than the clocks and the scan inputs that
  drives anything but one buffer or inverter gets a buffer (``flow/port_buffers.tcl``). It buffered the three ports
  above.

The layout was built from those commits into a fresh folder (``make gds BUILD=build/flow-r06``; synthesis kept, since
its inputs were unchanged), and sign-off ran only the checks that the change could move:
``signoff run signoff/mxiq.toml -D build=build/flow-r06 --only ir,electrical,slack,grid,macros,drc,placement,routing``.
Such a run is no sign-off (its verdict lists the other checks as not run); it decided that both pending rows could go.

================================  ==================  ==================
Figure                            r05                 r06
================================  ==================  ==================
VSS drop (sign-off ``ir``)        3.07%, 21.5 mV      2.03%, 14.2 mV
VDD drop (sign-off ``ir``)        2.64%, 18.5 mV      1.49%, 10.4 mV
Port buffers (``electrical``)     1 port without      0
Setup SS, func and bist (ps)      +154.6              +56.7
Setup SS, shift (ps)              +4,623              +3,952
Hold SS / TT / FF (ps), worst     +22.0 / +14.5 /     +30.2 / +16.9 /
mode                              +6.5                +8.6
Placed cells (no fill or tap)     92,833              92,857
Hold buffers                      7,294               7,085
Global-route overflow             158                 166
Router violations                 0                   0
``drc``, ``routing``, ``grid``,   pass                pass
``macros``, ``placement``
================================  ==================  ==================

Both drops are still worst at the low payload macro, now with a third of the rail's margin left. The worst setup path
moved from ``rst_n`` into ``ld_ready`` (r05) to ``ld_valid`` into the load skid's head register, whose enable fans out
to 512 data flops; it is met with 56.7 ps at SS. Both pending rows were removed: the run reported that nothing fails
under either.
