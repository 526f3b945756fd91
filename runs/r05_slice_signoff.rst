Run 5: slice sign-off of logic, timing, layout and decks
========================================================

The first run failed five checks. Shift-mode hold missed by up to 0.042 ns
from ``ctrl_rst_n`` into the reset synchronizers, because the flow's
constraints cut hold on the reset ports; the flow now repairs that hold
(+0.16 ns fast afterwards). Nine input ports met logic without a buffer; the
placement now buffers them. The equivalence and RTL checks found the 16 tile
scan inputs stitched while the RTL ties them low; each is now gated by
``scan_en``.

The second run left two checks:

.. code-block:: text

   FAIL  crossings    fail reset/core_rst_n: core_rst_n reaches u_ctrl_core.u_request_gate.u_cell.GATE, which is no flip-flop, ... and 236 more
   ERROR lvs          error inside/dbf_tile nothing shows that this macro is clean

The routed netlist shows why the first one fails: the router's timing repair
rebuilt the reset synchronizer's test-mode bypass into gates (``remap`` cells)
that join the raw ``core_rst_n`` to the synchronized reset, so the raw reset
reaches logic in functional mode. The flow must keep reset gates out of that
restructuring; this is not yet done. The second needs the tile's whole run
to pass on its present GDS first. Everything else passes:

.. code-block:: text

   PASS  slack        setup +0.446 ns (u_tile0 to u_tile1), hold +0.049 ns (func, fast)
   PASS  drc          862 KLayout rules, no marker (density not checked)
   PASS  ir           VDD 0.158%, VSS 0.145% (at most 2)

The IR figures of this run were fed over every TopMetal1 pin shape. With the
chip grid's assumed landing points as feed points, a check of IR alone gave
0.161% and 0.146%.
