include = ["signoff/munia_core_eco3.toml"]

# A mutant draw inside the filter engine's own code, where ECO 3 changed the logic, and the top's own glue: the
# engine's units and the other units that the top instantiates are simulated as written. Only its mutants check is
# run (make eco3-mutants); the draw over the whole design is that of munia_core_eco3.
[[mutants.keep]]
module = "afe_receiver"
reason = "outside the filter engine, which holds all of ECO 3's change in logic"

[[mutants.keep]]
module = "bist_sequencer"
reason = "outside the filter engine, which holds all of ECO 3's change in logic"

[[mutants.keep]]
module = "clock_mux"
reason = "outside the filter engine, which holds all of ECO 3's change in logic"

[[mutants.keep]]
module = "dd_serializer"
reason = "outside the filter engine, which holds all of ECO 3's change in logic"

[[mutants.keep]]
module = "erasure_detector"
reason = "outside the filter engine, which holds all of ECO 3's change in logic"

[[mutants.keep]]
module = "framer_receiver"
reason = "outside the filter engine, which holds all of ECO 3's change in logic"

[[mutants.keep]]
module = "register_file"
reason = "outside the filter engine, which holds all of ECO 3's change in logic"

[[mutants.keep]]
module = "reset_sync"
reason = "outside the filter engine, which holds all of ECO 3's change in logic"

[[mutants.keep]]
module = "spi_slave"
reason = "outside the filter engine, which holds all of ECO 3's change in logic"

[[mutants.keep]]
module = "trellis_decoder"
reason = "outside the filter engine, which holds all of ECO 3's change in logic"

[[mutants.keep]]
module = "engine_scheduler"
reason = "a unit of the filter engine that ECO 3 does not change"

[[mutants.keep]]
module = "history_control"
reason = "a unit of the filter engine that ECO 3 does not change"

[[mutants.keep]]
module = "sram_2p_256x32"
reason = "a unit of the filter engine that ECO 3 does not change"

[[mutants.keep]]
module = "lane"
reason = "a unit of the filter engine that ECO 3 does not change"

[[mutants.keep]]
module = "lane_adder"
reason = "a unit of the filter engine that ECO 3 does not change"

[[mutants.keep]]
module = "slicer"
reason = "a unit of the filter engine that ECO 3 does not change"

[[mutants.keep]]
module = "coef_access"
reason = "a unit of the filter engine that ECO 3 does not change"
