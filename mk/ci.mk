# CI steps

.PHONY: ci signoff-bench unit-benches

ci:
	bash .ci/run

# Unit benches and the neighbor store's architecture model
unit-benches: control datapath-a predictor-tb satd-tb ns-model ns-bench

signoff-bench:
	signoff run signoff/timd.toml --only lock,design,bench,coverage,mutants
