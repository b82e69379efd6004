# Coverage builds of the benches for make coverage-merged. Each run writes the simulator's line and
# branch points to a file of its own.

# locked bench: output folder, sources
bench_coverage_build = $(call bench_build,$(1),--coverage-line $(2))

# 90 MHz bench: output folder, sources
speed_coverage_build = $(call speed_bench_build,$(1),--coverage-line $(2))

# option of the unit benches' builds
coverage_build_option = --coverage-line

# run option: point file
coverage_file = +verilator+coverage+file+$(1)
