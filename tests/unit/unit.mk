# Bank unit tests

.PHONY: unit
unit:
	tests/unit/run.sh
	python3 tests/unit/test_stage.py
