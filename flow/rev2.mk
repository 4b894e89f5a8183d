# Revision 2 of the four-lane block: the four-lane settings, with the reset inputs given a port
# buffer like the data inputs. On its first layout the repair of the tree step rebuilt the logic
# behind rst_core_n straight onto its pin, which the sign-off's port buffer rule fails, as on the
# speed grade's first layout.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export PORT_BUFFER_INPUTS = cor_* cfg_* cir_ready fp_ready rst_core_n rst_cfg_n
