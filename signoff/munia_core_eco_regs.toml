include = ["signoff/munia_core_eco.toml"]

# A mutant draw inside the register file, where ECO 1 changed the RTL, and the top's own glue: the other units
# that the top instantiates are simulated as written. Only its mutants check is run (make eco-mutants); the
# draw over the whole design is that of munia_core_eco.
[[mutants.keep]]
module = "afe_receiver"
reason = "outside the register file, which holds all of the ECO's RTL change"

[[mutants.keep]]
module = "bist_sequencer"
reason = "outside the register file, which holds all of the ECO's RTL change"

[[mutants.keep]]
module = "clock_mux"
reason = "outside the register file, which holds all of the ECO's RTL change"

[[mutants.keep]]
module = "dd_serializer"
reason = "outside the register file, which holds all of the ECO's RTL change"

[[mutants.keep]]
module = "erasure_detector"
reason = "outside the register file, which holds all of the ECO's RTL change"

[[mutants.keep]]
module = "filter_engine"
reason = "outside the register file, which holds all of the ECO's RTL change"

[[mutants.keep]]
module = "framer_receiver"
reason = "outside the register file, which holds all of the ECO's RTL change"

[[mutants.keep]]
module = "reset_sync"
reason = "outside the register file, which holds all of the ECO's RTL change"

[[mutants.keep]]
module = "spi_slave"
reason = "outside the register file, which holds all of the ECO's RTL change"

[[mutants.keep]]
module = "trellis_decoder"
reason = "outside the register file, which holds all of the ECO's RTL change"
