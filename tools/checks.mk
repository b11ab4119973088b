# simulator commands of the project's own checks; the scripts fill in
# {files} (a file list) and {top}

# scan netlist with the kit's cell models and no delays
simulate_gates := poppy sim -nospecify --threads 4 -f {files} --top {top}

# four-state RTL with the macros' functional models
simulate_four_state := poppy sim -DFUNCTIONAL --threads 4 -f {files} --top {top}

include tools/gates.mk
