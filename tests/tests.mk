# Tests: the model's, each unit bench, and sign-off's function checks

UNIT_MAKE := config hscale tile video vscale
UNIT_SH   := deinterlace fetch lane

.PHONY: test model-tests unit-tests bench-signoff

test: model-tests unit-tests bench-signoff

model-tests:
	python3 -m pytest -q model/tests

unit-tests:
	@set -e; for unit in $(UNIT_MAKE); do \
	  echo "unit $$unit"; (unset BUILD; $(MAKE) -s -C tests/unit/$$unit); \
	done; for unit in $(UNIT_SH); do \
	  echo "unit $$unit"; (cd tests/unit/$$unit && ./run.sh); \
	done

bench-signoff:
	signoff run signoff/mirbat_scl.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# Full-height fields, outside sign-off's twelve runs (about two minutes)
.PHONY: test-long
test-long:
	python3 model/gen_cases.py --long --out build/cases
	@mkdir -p build/tb-long; set -e; for case in full_height tall_tiles; do \
	  BENCH_DIR=build/tb-long BENCH_ARGS="+cases_dir=build/cases +case=$$case" tb/run_bench.sh workload | tee build/tb-long/$$case.txt; \
	  grep -q "BENCH PASS" build/tb-long/$$case.txt; \
	done
