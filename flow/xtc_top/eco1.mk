# Top level, release 1.1 register file ECO

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesize the patched copy of the RTL that make eco-sources writes
export VERILOG_FILES := $(subst $(PROJECT_DIR)/rtl/,$(PROJECT_DIR)/build/eco1/rtl/,$(VERILOG_FILES))

# Keep release 1.0's partitions
PARTITION_RESULTS = $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/base

# Registers whose fan-in the change alters, and the new one
export ECO1_REGISTERS = u_register_file/response_rdata[8] u_register_file/response_rdata[9] \
                        u_register_file/response_rdata[20] u_register_file/pass_done_flag
export ECO1_FILL_WINDOW = 12

# Cone inputs whose source lies farther than this, in um, from the changed
# registers get a buffer beside the source
export ECO1_BUFFER_DISTANCE = 20
export ECO1_BUFFER_CELL = BUFx4_ASAP7_75t_R
