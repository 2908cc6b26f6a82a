# Channel sounding processor: build entry points (see tools/README.rst for the tools behind each step)

include tools/tools.mk
include flow/flow.mk
