# Sign-off configuration of the top level, release 1.2

# The top of release 1.2 is the final 1.1 top with a metal-only ECO. [frozen] comes from a file
# that make writes from the ECO stage, since it names the spare flop that became a register.
include = ["signoff/oshakati_tf.limits.toml", "signoff/oshakati_tf.common.toml", "signoff/oshakati_tf_1_2.frozen.toml"]
design = "designs/oshakati_tf_1_2.json"

# Layout of the ECO, and the netlist of the changed RTL that equiv proves it against

[files]
synth = "build/release_1_2/synth/oshakati_tf.v"
def = "build/oshakati_tf/results/sky130hd/oshakati_tf/release_1_2/6_final.def"
gds = "build/oshakati_tf/results/sky130hd/oshakati_tf/release_1_2/6_final.gds"

# Generated configuration

[[rebuilt]]
committed = "signoff/oshakati_tf_1_2.frozen.toml"
built = "build/release_1_2/generated/oshakati_tf_1_2.frozen.toml"
