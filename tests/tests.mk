# Tests: the model's, each unit bench, and sign-off's function checks

UNIT_MAKE := config hscale tile video vscale
UNIT_SH   := deinterlace fetch

.PHONY: test model-tests unit-tests bench-signoff

test: model-tests unit-tests bench-signoff

model-tests:
	python3 -m pytest -q model/tests

unit-tests:
	@set -e; for unit in $(UNIT_MAKE); do \
	  echo "unit $$unit"; $(MAKE) -s -C tests/unit/$$unit; \
	done; for unit in $(UNIT_SH); do \
	  echo "unit $$unit"; (cd tests/unit/$$unit && ./run.sh); \
	done

bench-signoff:
	signoff run signoff/mirbat_scl.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function
