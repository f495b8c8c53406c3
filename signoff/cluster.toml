include = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design = "designs/cluster.json"
patience = 3

[files]
synth = "build/cluster/1_synth.v"
def = "build/cluster/6_final.def"
gds = "build/cluster/6_final.gds"

# The abstract that chip integration was given (release 1.2 pins and
# outline): every build must give it again (specification, Cluster)
[[rebuilt]]
committed = "flow/cluster/zrtr_cluster.lef"
built = "build/cluster/zrtr_cluster.lef"

# Router partition, hardened at its own level
[[macro]]
name = "zrtr_router"
lef = "build/router/zrtr_router.lef"
gds = "build/router/6_final.gds"
lib = { slow = "build/router/zrtr_router_ss.lib", typical = "build/router/zrtr_router_tt.lib", fast = "build/router/zrtr_router_ff.lib" }

