# routed database of release 1.0
# The frozen comparison starts from it. It is built from its own commit in
# a folder of its own, at the thread count that built the release, so that
# it repeats exactly. It runs serially inside, since the synthesis steps
# of the stock flow have no order between them. The environment and
# command line of this make are not passed on, since the exported
# VERILOG_FILES would point the build at this checkout's RTL.
RELEASE_1_0_COMMIT := 588d76f5744024aa89732237845bc9122ffdeb9b
RELEASE_1_0 := build/release_1_0
RELEASE_1_0_CORES := 6
RELEASE_1_0_ODB := $(RELEASE_1_0)/src/build/flow/results/final.odb

.PHONY: release-1.0
release-1.0: $(RELEASE_1_0_ODB)

$(RELEASE_1_0_ODB):
	rm -rf $(RELEASE_1_0)/src
	mkdir -p $(RELEASE_1_0)/src
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0)/src
	cd $(RELEASE_1_0)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u VERILOG_FILES -u RESULTS -u REPORTS \
	  make -j1 --no-print-directory finish NUM_CORES=$(RELEASE_1_0_CORES) \
	  > ../build.log 2>&1 || { tail -30 ../build.log; exit 1; }
	@echo "release 1.0 database: $@"

# routed database of release 1.2, the start of the metal-only changes
# As for 1.0: its own commit, a folder of its own, the thread count that
# built the release, serial inside. The environment and command line of
# this make are not passed on (VERILOG_FILES would point the build at this
# checkout's RTL), so the build reads only the release's own files.
RELEASE_1_2_COMMIT := 208470bb33496057980dc085b86e7afc6c6ea9a5
RELEASE_1_2 := build/release_1_2
RELEASE_1_2_CORES := 6
RELEASE_1_2_RESULTS := $(RELEASE_1_2)/src/build/flow/results
RELEASE_1_2_ODB := $(RELEASE_1_2_RESULTS)/final.odb

.PHONY: release-1.2
release-1.2: $(RELEASE_1_2_ODB)

$(RELEASE_1_2_ODB):
	rm -rf $(RELEASE_1_2)/src
	mkdir -p $(RELEASE_1_2)/src
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2)/src
	cd $(RELEASE_1_2)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u VERILOG_FILES -u RESULTS -u REPORTS \
	  make -j1 --no-print-directory finish NUM_CORES=$(RELEASE_1_2_CORES) \
	  > ../build.log 2>&1 || { tail -30 ../build.log; exit 1; }
	@echo "release 1.2 database: $@"
