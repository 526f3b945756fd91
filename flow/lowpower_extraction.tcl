# Extraction settings, release 1.3

# Extraction
# The kit's via resistance per cut, which sign-off's extraction uses. The platform's wire values leave 2 ohm
# per cut in the database, and with it the extracted nets had a fifth to a third of sign-off's resistance.
set extraction_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Factors that bring each layer's capacitance to sign-off's extraction, fitted on release 1.1's routed slice (run 27)
set extraction_layer_capacitance {Metal2 0.98 Metal3 0.993 Metal4 1.04 Metal5 0.974 TopMetal1 0.855}

# Sign-off's wire factors at each corner (run 27)
set extraction_corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
set extraction_corner_resistance {slow 1.0 typ 1.0 fast 1.0}

# Agreement with sign-off's parasitics on the worst paths, in ns
set extraction_agreement_paths 20
set extraction_agreement_tolerance 0.05
