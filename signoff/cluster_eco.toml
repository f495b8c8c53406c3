# Release 1.4: the cluster of release 1.3 with the ECO router in all eight
# places. The cluster's own database is release 1.3's, unchanged.
include = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design = "build/eco/designs/cluster.json"
patience = 3

[files]
synth = "build/cluster/1_synth.v"
def = "build/cluster/6_final.def"
gds = "build/eco/cluster/6_final.gds"

# The cluster's abstract and pins are those of release 1.2 and 1.3
[[rebuilt]]
committed = "flow/cluster/zrtr_cluster.lef"
built = "build/cluster/zrtr_cluster.lef"

# The ECO router, whose abstract must equal release 1.1's
[[rebuilt]]
committed = "flow/router/zrtr_router.lef"
built = "build/eco/router/zrtr_router.lef"

[[macro]]
name = "zrtr_router"
lef = "build/eco/router/zrtr_router.lef"
gds = "build/eco/router/6_final.gds"
lib = { slow = "build/eco/router/zrtr_router_ss.lib", typical = "build/eco/router/zrtr_router_tt.lib", fast = "build/eco/router/zrtr_router_ff.lib" }
