# ----------------------------------------------------------------------------
# eco1.mk
# ECO 1 targets: patched copy, resynthesis, layout ECO
# ----------------------------------------------------------------------------

ECO1_DIR   := eco/eco1
ECO1_PATCH := $(ECO1_DIR)/eco1.patch
ECO1_SRC   := build/eco1/src
ECO1_STAMP := build/eco1/src.sha1

# Files whose content the copy's builds and checks read
ECO1_INPUTS := rtl model tb tests flow eco Makefile design.json designs

.PHONY: eco1-src

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy holds every tracked file of the checkout as it stands, with the
# patch applied without fuzz. It is made again only when the content of the
# patch or of a file that its builds read changes, so runs that read it are
# not disturbed by an edit elsewhere.
eco1-src:
	@mkdir -p build/eco1
	@sum=$$({ git ls-files -z $(ECO1_INPUTS) | xargs -0 sha1sum; sha1sum $(ECO1_PATCH); } | sha1sum | cut -d' ' -f1); \
	if [ -f $(ECO1_STAMP) ] && [ "$$(cat $(ECO1_STAMP))" = "$$sum" ] && [ -d $(ECO1_SRC) ]; then \
	  echo "eco1-src: $(ECO1_SRC) is up to date"; \
	  exit 0; \
	fi; \
	rm -rf $(ECO1_SRC) $(ECO1_STAMP); \
	mkdir -p $(ECO1_SRC); \
	git ls-files -z | xargs -0 cp --parents -P -t $(ECO1_SRC); \
	if ! patch -d $(ECO1_SRC) -p1 --forward --batch -F0 --no-backup-if-mismatch < $(ECO1_PATCH); then \
	  echo "eco1-src: $(ECO1_PATCH) does not apply"; \
	  rm -rf $(ECO1_SRC); \
	  exit 1; \
	fi; \
	echo "$$sum" > $(ECO1_STAMP); \
	echo "eco1-src: $(ECO1_PATCH) applied to $(ECO1_SRC)"

# ----------------------------------------------------------------------------
# Checks of the patched copy
# ----------------------------------------------------------------------------

.PHONY: eco1-src-damaged eco1-vectors-check eco1-function

ECO1_CASES := build/eco1/cases

# The apply step must reject a patch with one context line changed
eco1-src-damaged:
	rm -rf $(ECO1_CASES)
	mkdir -p $(ECO1_CASES)
	$(PYTHON) tests/cases/eco1/damage.py $(ECO1_PATCH) $(ECO1_CASES)/damaged.patch
	! $(MAKE) --no-print-directory eco1-src ECO1_PATCH=$(ECO1_CASES)/damaged.patch ECO1_SRC=$(ECO1_CASES)/src \
	  ECO1_STAMP=$(ECO1_CASES)/src.sha1 > $(ECO1_CASES)/damaged.log 2>&1
	grep -qx 'eco1-src: $(ECO1_CASES)/damaged.patch does not apply' $(ECO1_CASES)/damaged.log
	test ! -e $(ECO1_CASES)/src

# The patched vectors must equal what the patched model writes
eco1-vectors-check: eco1-src
	cd $(ECO1_SRC) && $(PYTHON) -m model check
	cd $(ECO1_SRC) && $(PYTHON) -m model vectors compare

eco1-function: eco1-src
	$(SIGNOFF) run signoff/$(LEVEL)_eco1.toml -j $(JOBS) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/$(LEVEL)_eco1-function
