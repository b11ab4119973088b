# synthesis: reads the variables exported by the flow
synthesize = gatesyn $(CURDIR)/tools/synth.tcl

# one layout stage script
run_stage = laypnr -exit $(1)

# equivalence of a netlist with the RTL: $(1) is the job's real
# folder, which holds its inputs in in/, $(2) the quoted Liberty files
write_equivalence_job = sed -e "s|@LIBS@|$(2)|" -e "s|@THREADS@|$(FLOW_THREADS)|" \
	$(CURDIR)/tools/equivalence.yaml.in > $(1)/job.yaml
prove_equivalent = cd $(1) && python3 $(CURDIR)/tools/equivalence_inputs.py in/netlist.v in/reference.v in/stages/*.v \
	&& eqcheck --config job.yaml
