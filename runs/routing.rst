Routing
=======

The routing runs took the clock-tree database of commit 14ebe5c (faster
warp, bridge toggles of design review R18) through ``flow/route.tcl`` on six
threads.

Global route
------------

With layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
and Metal5, the first pass overflowed and the router needed all 100 extra
iterations, 13 minutes, to end with none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          187437         94815           50.58%             0 /  0 /  0
   Metal3          463539        281427           60.71%             0 /  0 /  0
   Metal4          461569        108503           23.51%             0 /  0 /  0
   Metal5          735973        332747           45.21%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7356168 um

Metal2 keeps a third of its tracks after the adjustment and the cells'
pins, and Metal4 carries a quarter of what it could. The adjustments on
Metal2 and Metal3 are the next thing to lower, judged at global route.

Timing repair on global routes
------------------------------

On global-route estimates the slow corner read setup -9.35 ns and hold
-5.98 ns, against +0.02 and +0.03 ns after the tree. ``repair_design``
found 151 slew and 89 capacitance violations, nets whose routed length
loads weak drivers far more than the placement estimate did, for example
a ``nand3_1`` with 0.30 pF taking 3.24 ns in a bridge read path.
``repair_timing`` then left setup at -1.39 ns over 146 endpoints, found
1,282 hold endpoints down to -5.98 ns on a scan path, and stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The same scan path read +0.10 ns of hold on the global routes before any
repair. The route stage now repairs slew and capacitance only, inside an
incremental global route, and leaves timing to the extracted parasitics of
the routed design.
