# Partition instances as plain black boxes
# The partition is hardened with its own parameters, and OpenROAD reads no parameters on
# an instance, so every parameter that the black box carries is dropped from the top.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}
