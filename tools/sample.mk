# Phase sample after the loop step, in release 1.4 and ALWAR-SCC-SP 1.0
# Both copies take these patches last: the sequencer samples slot k in
# cycle G + 12 + T + k, and the model, the vectors and the bench follow.
SAMPLE_BENCH_PATCHES := eco/sample/cases.patch eco/sample/bench.patch
SAMPLE_PATCHES := eco/sample/rtl.patch eco/sample/model.patch
