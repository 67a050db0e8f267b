# iocb layout settings: the stages read flow/iocb/settings.tcl, these name the inputs

export DESIGN = iocb
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR = build/iocb
export NETLIST = build/iocb/synth/synth.v
export SDC_FUNC = constraints/iocb.func.sdc
export SDC_SHIFT = constraints/iocb.shift.sdc
export THREADS = 4

# The partition's abstract and slow-corner timing view
export IOCB_PORT_VIEWS = build/iocb_port/views
export IOCB_BUILD = $(CURDIR)/build/iocb
