[[mutants.keep]]
module = "rdc_merge"
reason = "tool: the simulator misreads the part-select with a negative base that the mutant reader writes for read_position[current*15 +: 15]"

[[mutants.keep]]
module = "rdc_canceller"
reason = "tool: the simulator misreads the part-select with a negative base that the mutant reader writes for entries[4*write_ptr +: 4]"
