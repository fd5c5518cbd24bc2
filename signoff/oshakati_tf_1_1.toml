# Sign-off configuration of the top level, release 1.1

# The top of release 1.1 is the routed 1.0 top with a base-layer ECO. [frozen] comes from a
# file that the ECO stage writes, since it lists the cells that the patch removed.
include = ["signoff/oshakati_tf.limits.toml", "signoff/oshakati_tf.common.toml", "signoff/oshakati_tf_1_1.frozen.toml"]
design = "designs/oshakati_tf_1_1.json"

# Layout of the ECO, and the netlist of the changed RTL that equiv proves it against

[files]
synth = "build/release_1_1/synth/oshakati_tf.v"
def = "build/oshakati_tf/results/sky130hd/oshakati_tf/release_1_1/6_final.def"
gds = "build/oshakati_tf/results/sky130hd/oshakati_tf/release_1_1/6_final.gds"

# Generated configuration

[[rebuilt]]
committed = "signoff/oshakati_tf_1_1.frozen.toml"
built = "build/release_1_1/generated/oshakati_tf_1_1.frozen.toml"
