# Unit tests of the engine and of the infrastructure blocks

.PHONY: test-units

test-units:
	tests/unit/engine/run_tests.sh
	tests/unit/infra/run.sh
