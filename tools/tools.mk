# SYNTHESIS
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_REF = gatesyn ref --threads 4
# Its warning for a constraint line that it could not apply.
SYNTH_SDC_FAULTS = \[SDC-002\]

# PLACE AND ROUTE
PNR_VERSION := $(shell laypnr -version 2>&1 | head -1)
PNR_RUN = laypnr -exit
# laypnr's extraction stops on the analog supply nets' type (RCX-0577) unless faults only warn.
PNR_EXTRACT_OPTIONS = -allow_connection_faults
# Procedures that stand for laypnr's own commands in the flow's scripts.
PNR_HOOKS = tools/pnr_hooks.tcl

# PICTURES
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit
PICTURE_SHRINK = convert -colors 64

# EQUIVALENCE
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -1)
EQUIV_RUN = eqcheck --config
EQUIV_JOB = tools/eqcheck.yaml
EQUIV_PADS = tools/eqcheck_pads.v
# The checker takes the pad cells for black boxes, so both sides get them as plain modules.
EQUIV_PAD_MAP = -e 's/\bsg13g2_IOPadIn\b/eqcheck_pad_in/' -e 's/\bsg13g2_IOPadOut\(16\|30\)mA\b/eqcheck_pad_out/'

# SIGN-OFF
SIGNOFF_RUN = signoff run -j 4

# VERSIONS
# Each tool of the flow with the option that prints its version.
TOOL_VERSIONS := gatesyn:--version laypnr:-version eqcheck:--version openroad:-version \
  signoff:--version poppy:--version python3:--version convert:--version
