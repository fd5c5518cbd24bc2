# Sign-off configuration of the top level

include = ["signoff/oshakati_tf.limits.toml", "signoff/oshakati_tf.common.toml"]
design = "designs/oshakati_tf.json"

# Layout of the top build

[files]
synth = "build/oshakati_tf/synth/oshakati_tf.v"
def = "build/oshakati_tf/results/sky130hd/oshakati_tf/base/6_final.def"
gds = "build/oshakati_tf/results/sky130hd/oshakati_tf/base/6_final.gds"
