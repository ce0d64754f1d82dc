Run 18: the flow's parasitics estimate against sign-off's extraction
====================================================================

The platform's RC file, which the flow reads, sets Via1 to Via4 at 2 ohm
per cut. The technology LEF and sign-off's extraction use 20 ohm (and 4.0
and 2.2 ohm on TopVia1 and TopVia2, against 0.4 and 0.22 ohm). This was
measured on run 18's build (release 1.2), to see whether the low cut
resistance explains the gap between the flow's setup slack at global route
and sign-off's.

The reference is sign-off's setup slack at each endpoint at the slow corner
in mode func, on the released layout, read from its per-endpoint table in
the timing report folder (7,563 setup endpoints, worst +0.5516 ns). The
100 worst are register D pins in the ACS rows, launched from three phase
registers. A separate timing of the released layout with sign-off's slow
SPEF and ``tdi_func.sdc`` matched sign-off's slack on all 100 to 0.1 ps,
and gave the path cells. The flow's slack for the same pins was taken from
``5_1_grt.odb`` with the flow SDC, propagated clocks and
``estimate_parasitics -global_routing``. Loaded that way, the database's
worst slack (0.033 ns) equals the flow's own global-route report. All 100
endpoints matched by name, and 74 of the 100 paths have the same start
point and data-path cells in both netlists. The other 26 differ by the
repair after global route.

The flow reads these paths 0.277 ns worse than sign-off on the mean. Cuts
at 20 ohm make every path slower still, by 3.7 to 22.5 ps (15.6 ps on the
mean), so the offset grows and the spread does not change. The TopVia
values change no slack on these paths.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 12 18 12

   * - Flow RC at global route
     - Worst of the 100 (ns)
     - Mean of flow less sign-off (ns)
     - SD (ns)
     - 74 same-cell paths, mean / SD (ns)
     - Worst of the design (ns)
   * - platform (2 ohm cuts)
     - 0.184
     - -0.277
     - 0.137
     - -0.263 / 0.154
     - 0.033
   * - Via1 to Via4 at 20 ohm
     - 0.171
     - -0.293
     - 0.136
     - -0.280 / 0.153
     - -0.042
   * - the same, with the LEF's TopVia values
     - 0.171
     - -0.293
     - 0.136
     - -0.280 / 0.153
     - -0.042
   * - sign-off (released layout, slow extraction)
     - 0.552
     -
     -
     -
     - 0.552

The gap lies in the capacitance estimate. On the same-cell paths the
estimated load is 5.5% above the extracted one on the data path and 12.6%
above on the launch clock, most of it on short local nets (5.4 fF
estimated against 3.5 fF extracted on one). Of the mean gap, the data
paths carry 0.213 ns and the launch clock 0.177 ns, and the later capture
clock gives back 0.108 ns. As a diagnostic only, every wire and layer
capacitance of the platform values was scaled by 0.85, and the mean offset
moved to +0.222 ns with an SD of 0.131 ns, past zero.

The cut resistance does not explain the difference, so the flow's RC is
unchanged. The flow stays pessimistic by about 0.28 ns at global route,
which the closure so far has taken as margin. Two further notes: this ORFS
reads the layer values from ``LAYER_PARASITICS_FILE`` (the platform's
``setRC.tcl`` by default) and the detailed-placement step always reads the
platform file, so a project RC file would have to be set there. TopMetal1
has no entry in the platform file, so the LEF's values apply to it in
every case. Via counts of the global routes were not measured.
