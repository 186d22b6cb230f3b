Layout of the corrected RTL: run closing-11
===========================================

Run ``closing-11`` is the first layout of the RTL that corrects the five
faults listed in the specification's RTL freeze table, with ``tx_valid``
and ``rx_ready`` timed against both edges of ``tx_clk``. It is ``make
signoff FLOW_THREADS=12 SIGNOFF_CORES=12`` and ``make views`` in a clean
clone of commit 9e6e65e on an empty build folder. Only documents, bench
notes and the bench's pending list changed after 9e6e65e, so every flow
stage ran from that commit's files. The first ``signoff run`` stopped at
once with SIGNOFF ERROR, because the clone still held ``tb/pending`` beside
``signoff/pending``; the clone was moved to 882b9f0, which removes it, and
``make signoff-run`` ran again on the same final database.

Two earlier starts were stopped when the RTL changed under them. With the
placement of ad1d0ab, the balancing stage's global route ended with 24
overflows (Metal4 and Metal5, at the pin edges of T0 and T1 and the west
mouth of the channel between them) after 60 extra iterations (26 min 47 s),
and the worst setup read -3.463 ns there. With 9e6e65e's placement it has
no overflow (4 min 58 s, -0.886 ns).

.. image:: closing-11.png

Stages
------

.. code-block:: text

   synth 34 s (40,457 logic cells, release-1 38,632),
     place 92 s, cts 164 s, repair 153 s, balance 406 s
   balance: core_clk sinks 3.471 to 3.871 ns on the global route
   global_route 294 s: no overflow, 6.64 m; -0.860 ns before repair,
     -0.409 ns (TNS -1.46 ns) and hold +0.011 ns after it
   detailed_route 2,457 s: 0 markers after three antenna rounds
     (69, 2 and 0 violations; 87 diodes)
   eco_1 -2.075 ns extracted, session -0.778 ns (216 cells sized up),
     route 1,038 s
   eco_2 -0.292 ns, session +0.055 ns, route 834 s
   eco_3 +0.050 ns, session +0.054 ns, route 772 s
   eco_4 +0.054 ns, route 394 s; fill 123 s
   make signoff to GDS and own checks 2 h 29 min; sign-off 66 min
   final (flow timing, extracted): func and mbist slow +0.049 ns, hold
     +0.188 ns slow and +0.050 ns fast; shift hold -0.369 ns slow

The worst path at global route and in the first ECO round ran from the TX
FIFO's write pointer to the clock gate of entry 15, whose enable goes round
tag macro T0 through eight wire and detour buffers. Sizing in the first two
rounds closed it.

Sign-off and own checks
-----------------------

.. code-block:: text

   signoff run: SIGNOFF FAIL, 27 passed; failed: slack, electrical;
     not applicable: frozen, rebuilt, levels, faults, record
   slack 54 of 57: hold in shift -0.369 ns slow, -0.271 ns typical,
     -0.221 ns fast, 1 of 21,215 endpoints, rx_data[5] to
     u_registers.error_log[44] SCD; setup and hold met in func and mbist
     at every corner, with tx_valid and rx_ready on both edges of tx_clk
   electrical 25 of 28: 4 pins over the slow corner's slew limit in each
     mode, worst _56055_/B 3.62 ns (limit 2.507 ns)
   drc 3 of 3 on the full GDS with seal ring and fill; lvs 25 of 25;
     ir, routing, antenna, clocks, crossings, sdc and equiv pass
   mutants 27 of 30 and 18 of 20; coverage passes
   own checks: utilization 57.7% (1.314 mm2 of cells); 67 of 67 pads;
     core skew 0.443 ns slow, 0.284 ns fast (extracted, 8,201 sinks);
     scan shift through all eight chains; MBIST on the final netlist,
     11 of 11 macros, no failing macro; reset_x on both netlists; drop
     10.48 mV VDD and 9.84 mV VSS at cell pins at 1.25 times 143.08 mW
     (estimate, typical-only SRAM power); core bench passes
   make views: 13 views

The scan-in miss is a tester input. The flow puts five delay cells in
front of the pin, which cover 2.99 ns of the 3.57 ns at which the clock
reaches the chain's head register. The slew pins were not traced to their
nets before this record was written.

The stricter antenna deck (the kit's deck with a diode counted only once
the etched metal joins it) was run on this run's GDS: 58 marker shapes, not
yet grouped into nets or compared with release-1's five nets. Sign-off's
``antenna`` check passes.

Open
----

* Scan-in hold of ``rx_data[5]`` in shift mode, and the four slew pins.
  Both stand in ``signoff/pending`` with their figures. A later run or an
  ECO on this database must mend them before the corrected RTL can be
  released.
* The strict antenna markers, as for release 1.0.
