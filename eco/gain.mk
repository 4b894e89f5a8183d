# UNITY-GAIN ECO
# The patched design lives in a copy of the repository, so that release 1.0 stays buildable
# exactly as signed off. The copy holds every tracked and new file with the patch applied.
GAIN_SRC    := build/gain/src
GAIN_PATCH  := eco/unity_gain.patch
GAIN_STAGE  := build/gain_stage
GAIN_DESIGN := build/gain_design/design.json
GAIN_TESTS  := build/gain/tests
GAIN_SIGNOFF_OUT ?= build/signoff/gain_fn

.PHONY: gain-source gain-cases gain-file-lists gain-tests gain-tests-release gain-signoff

# COPY
# The copy is laid out afresh each time and replaces the old one only when some file differs,
# so that an edit to any copied file or to the patch reaches it whatever the file dates say.
gain-source:
	rm -rf $(GAIN_STAGE)
	mkdir -p $(GAIN_STAGE)
	git ls-files -z --cached --others --exclude-standard | xargs -0 sh -c \
	  'for file do if [ -f "$$file" ]; then cp -P --parents "$$file" $(GAIN_STAGE)/ || exit 1; fi; done' copy
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(GAIN_STAGE) \
	  -i $(abspath $(GAIN_PATCH)) > $(GAIN_STAGE).log 2>&1 || \
	  { cat $(GAIN_STAGE).log; echo "FAIL $(GAIN_PATCH) does not apply cleanly"; exit 1; }
	@if diff -r -q -x __pycache__ $(GAIN_STAGE) $(GAIN_SRC) > /dev/null 2>&1; then \
	  rm -rf $(GAIN_STAGE); echo "$(GAIN_SRC) unchanged"; \
	else \
	  rm -rf $(GAIN_SRC); mkdir -p $(dir $(GAIN_SRC)); mv $(GAIN_STAGE) $(GAIN_SRC); \
	  echo "$(GAIN_SRC) laid out anew"; \
	fi
	mkdir -p $(dir $(GAIN_DESIGN))
	python3 eco/gain_design.py $(GAIN_SRC) $(GAIN_DESIGN)

# CASES
# The generator of the copy must give back, bit for bit, the case files that the patch carries.
gain-cases:
	@test -f $(GAIN_SRC)/model/gen_cases.py || { echo "FAIL no copy in $(GAIN_SRC), run gain-source"; exit 1; }
	rm -rf $(GAIN_TESTS)/cases
	cd $(GAIN_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m model.gen_cases --out $(abspath $(GAIN_TESTS))/cases
	@if diff -r -q -x README.rst $(GAIN_TESTS)/cases $(GAIN_SRC)/tests/cases; then \
	  echo "pass $$(ls $(GAIN_TESTS)/cases | wc -l) case files equal the patched ones"; \
	else \
	  echo "FAIL the generator's cases differ from those in $(GAIN_PATCH)"; exit 1; \
	fi

# UNITY-GAIN TESTS
# Each test runs on a model and an RTL list, with the new case file taken from the copy.
GAIN_RUN_MODEL = RFC_MODEL=$(1) python3 -m pytest -q -p no:cacheprovider tests/gain > $(2) 2>&1

gain-file-lists:
	@test -f $(GAIN_SRC)/design.json || { echo "FAIL no copy in $(GAIN_SRC), run gain-source"; exit 1; }
	mkdir -p $(GAIN_TESTS)
	python3 -c "import json; print('\n'.join('$(GAIN_SRC)/' + f for f in json.load(open('$(GAIN_SRC)/design.json'))['files']))" \
	  > $(GAIN_TESTS)/patched.f
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $(GAIN_TESTS)/release.f

gain-tests: gain-file-lists
	@status=0; \
	$(call GAIN_RUN_MODEL,$(GAIN_SRC)/model/rfc_model.py,$(GAIN_TESTS)/model_patched.log) || status=1; \
	echo "model test: $$(tail -1 $(GAIN_TESTS)/model_patched.log)"; \
	$(call GAIN_BENCH,$(GAIN_TESTS)/patched.f,$(GAIN_SRC)/tests/cases,+test=unity_gain,$(GAIN_TESTS)/bench_patched.log) || status=1; \
	grep -E "^BENCH (PASS|FAIL)|^ERROR" $(GAIN_TESTS)/bench_patched.log | head -5; \
	if ! grep -q "^BENCH PASS" $(GAIN_TESTS)/bench_patched.log; then \
	  tail -5 $(GAIN_TESTS)/bench_patched.log; status=1; \
	fi; \
	exit $$status

# Release 1.0 must fail both tests. Only a test that ran and failed counts: a collection error,
# a failed build or a missing case file fails this target too.
gain-tests-release: gain-file-lists
	@status=0; \
	$(call GAIN_RUN_MODEL,model/rfc_model.py,$(GAIN_TESTS)/model_release.log); model=$$?; \
	summary=$$(tail -1 $(GAIN_TESTS)/model_release.log); \
	if [ $$model -eq 1 ] && echo "$$summary" | grep -q " failed" && ! echo "$$summary" | grep -q "error"; then \
	  echo "model test fails on release 1.0 as it must: $$summary"; \
	  grep -E "^E +AssertionError" $(GAIN_TESTS)/model_release.log | cut -c1-160; \
	else \
	  echo "FAIL model test on release 1.0 (exit $$model): $$summary"; status=1; \
	fi; \
	$(call GAIN_BENCH,$(GAIN_TESTS)/release.f,$(GAIN_SRC)/tests/cases,+test=unity_gain,$(GAIN_TESTS)/bench_release.log); \
	bench=$$?; \
	if [ $$bench -ne 0 ] && grep -q "case unity_gain: .*, 16 outputs" $(GAIN_TESTS)/bench_release.log \
	   && grep -q "^BENCH FAIL" $(GAIN_TESTS)/bench_release.log; then \
	  echo "bench case fails on release 1.0 as it must:"; \
	  grep -E "^ERROR" $(GAIN_TESTS)/bench_release.log | head -3; \
	  grep -E "^BENCH FAIL" $(GAIN_TESTS)/bench_release.log; \
	else \
	  echo "FAIL bench case on release 1.0 (exit $$bench) did not fail on the case"; \
	  tail -5 $(GAIN_TESTS)/bench_release.log; status=1; \
	fi; \
	exit $$status

# FUNCTION SIGN-OFF
# CI leaves coverage and mutants of the copy to the full sign-off, to keep within its time.
GAIN_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

gain-signoff:
	@test -f $(GAIN_DESIGN) || { echo "FAIL no $(GAIN_DESIGN), run gain-source"; exit 1; }
	signoff run signoff/rfc_gain.toml --only $(GAIN_SIGNOFF_ONLY) --out $(GAIN_SIGNOFF_OUT) -j $(NUM_CORES)
