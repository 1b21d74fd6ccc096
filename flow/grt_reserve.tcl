# Before global route: a routing reserve on the horizontal layers over
# GRT_RESERVE_REGION (x0 y0 x1 y1, um). There the full route left gcell
# edges at their capacity, among the broadcast clock gates' clock nets and
# the scan-enable nets, and the incremental route after the flow's hold
# repair took one edge a track over it (runs/grt_overflow.rst).
# GRT_RESERVE_ADJUSTMENT takes the place of the platform's layer adjustment
# (0.25) inside the region, for the full route and every increment after it.
foreach layer {M2 M4 M6} {
  set_global_routing_region_adjustment $::env(GRT_RESERVE_REGION) -layer $layer \
    -adjustment $::env(GRT_RESERVE_ADJUSTMENT)
}
