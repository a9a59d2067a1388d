# The ECO revision's sources are the base sources with eco/rtl.patch and, when
# it exists, eco/bench.patch applied to copies in build/eco. The copies are
# remade whenever the content of a source folder or patch changes, whatever
# the file dates say.
ECO_WORK = build/eco
ECO_STAMP = $(ECO_WORK)/sources.sha1
ECO_SOURCES = rtl tb tests/cases
ECO_PATCH = patch -p1 -d $(ECO_WORK) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

# A rule here must not become the default goal of the including Makefile.
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# REVISION SOURCES
.PHONY: eco-sources
eco-sources:
	@test -f eco/rtl.patch || { echo "eco-sources: eco/rtl.patch is missing"; exit 1; }
	mkdir -p $(ECO_WORK)
	{ find $(ECO_SOURCES) -type f -print0 | LC_ALL=C sort -z | xargs -0 sha1sum; sha1sum eco/*.patch; } > $(ECO_STAMP).new
	if cmp -s $(ECO_STAMP).new $(ECO_STAMP); then rm $(ECO_STAMP).new; else $(MAKE) --no-print-directory eco-copies; fi

# The stamp is written last, so a copy left by a failed patch is made again.
.PHONY: eco-copies
eco-copies:
	rm -rf $(ECO_STAMP) $(addprefix $(ECO_WORK)/,rtl tb tests)
	mkdir -p $(ECO_WORK)/tests
	cp -r rtl tb $(ECO_WORK)/
	cp -r tests/cases $(ECO_WORK)/tests/
	$(ECO_PATCH) -i $(CURDIR)/eco/rtl.patch
	if [ -f eco/bench.patch ]; then $(ECO_PATCH) -i $(CURDIR)/eco/bench.patch; fi
	mv $(ECO_STAMP).new $(ECO_STAMP)

# FUNCTION
.PHONY: function-eco-top function-eco-slice
function-eco-top: eco-sources
	signoff run signoff/mrl_top_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function-eco-top

function-eco-slice: eco-sources
	signoff run signoff/mrl_slice_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function-eco-slice

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
