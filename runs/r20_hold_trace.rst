r20: the hold buffer of run r08x traced
=======================================

Run r08x (runs/r08_release_candidate.rst) stitched the scan chains again after the clock tree and lost 19 ps of
setup to a 42 ps hold buffer that repair put between ``ld_valid`` and its port buffer, on the path of the worst
setup endpoints. Which hold path that buffer was inserted for had not been traced. Run r20 rebuilds run r08x and
traces it. It changes nothing in the flow.

What was run
------------

* A worktree of commit 0f246b2, the commit of run r08x, with an empty build folder: ``make place`` with the
  flow's 8 threads, as run r08's placement, then ``make gds NUM_CORES=4 SCAN_RESTITCH=1``, as run r08x. The final
  netlist has the buffer again: ``hold35277`` (``BUFx4_ASAP7_75t_R``) is the only load of ``ld_valid`` and drives
  only the port buffer ``input2305``. It is absent from ``4_cts.odb`` and present in ``5_1_grt.odb``, so the hold
  repair of the global-route stage put it there.
* The global-route stage once more on a copy of that build, with a hook that splits the stage's timing repair
  into its setup part and its hold part and reads, before, between and after them, the hold paths from
  ``ld_valid`` at FF with the stage's global-route parasitics. The hook is in tools/logs/r20_hold_trace.txt with
  the lines it printed.
* On the routed layout of run r18 (commit ef61696), the same paths read in the router's timing with the
  functional constraints, the FF libraries and the final extraction.

What the trace shows
--------------------

At the global-route stage, before any repair, one endpoint of ``ld_valid`` is under the flow's hold margin of
10 ps: the load skid's ``head_valid`` register, at +4.6 ps. After the setup part of the repair it reads +8.8 ps,
still under the margin. The path:

.. code-block:: text

    ld_valid (input delay 0 from the ports' reference register, whose clock arrives at 218.5 ps)
      -> input2305 BUFx6f -> rebuffer7991 INVx8 -> rebuffer14604 BUFx3 -> _086936_ OR2x2
      -> _090601_ AOI21x1 -> u_seq.u_load.u_skid.head_valid/D            data at 297.2 ps
    head_valid/CLK at 274.7 ps, + 8.0 ps uncertainty + 5.6 ps hold       required 288.4 ps
    slack +8.8 ps

``head_valid`` is a port register whose clock, in the stage's estimate, arrives 56.2 ps after the register that
the port budgets count from, and five gates lie between the port and it. The hold part of the repair then put its
delay on the port's own wire, ahead of the port buffer, where every path of ``ld_valid`` shares it, among them the
row registers' enables of the worst setup endpoints. After it, ``head_valid`` reads +47.1 ps. No other endpoint of
``ld_valid`` was under the margin: the next, ``head_data[183]``, read +22.3 ps. In the replay the repair put two
buffers on the port wire (``hold35283`` ahead of ``hold35277``) where the rebuilt run r08x has one; the split of
the repair into two calls is the only change, and it moves the numbering of later cells.

So the loss of run r08x has both causes that the plan names. The register's clock arrives late against the port
budgets' reference, by an amount within the 56 ps that the constraints allow a port register (the specification
sets the input's minimum delay at 0, and it stays), and the repair put the delay where the other paths of the port
share it.

The flow of release 1.2
-----------------------

Since run r15 the flow keeps the wires from the input ports to their buffers from repair (flow/place_repair.tcl),
so hold delay for an input goes behind its port buffer. On the layout of run r18, ``head_valid`` takes its delay
alone, a ``BUFx2`` (``hold28659``) at its D pin, and reads +44.8 ps of hold at FF in ``func``, with its clock
35.5 ps after the reference register. No hold buffer stands on the wires of ``ld_valid``, and sign-off's worst
setup, +42.3 ps, starts at ``st_ready``.

What was not run
----------------

The rebuilt run r08x was not signed off, and its figures other than the buffer were not compared with the
record of run r08x. The trace reads the hold paths of ``ld_valid`` alone, not every endpoint of the hold repair.
