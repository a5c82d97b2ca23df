# Bank unit tests

.PHONY: unit
unit:
	tests/unit/run.sh
