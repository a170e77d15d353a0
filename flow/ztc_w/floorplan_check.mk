# Starting utilization
export FLOORPLAN_CHECK_UTILIZATION = 0.54

# Upright core, height over width from 1.5 to 1.7
export FLOORPLAN_CHECK_ASPECT_SIDES     = height width
export FLOORPLAN_CHECK_ASPECT           = 1.6
export FLOORPLAN_CHECK_ASPECT_TOLERANCE = 0.1

# SRAM orientations
export FLOORPLAN_CHECK_ORIENTATIONS = R0 MY MX R180

# Pin edges, each in table order from the north end
export FLOORPLAN_CHECK_PIN_EDGES = west east
export FLOORPLAN_CHECK_PIN_ORDER = north south

# Self-test faults and findings
export FLOORPLAN_CHECK_FAULTS   = mirror turn swap edge halo strip chain slvt start
export FLOORPLAN_CHECK_FINDINGS = 'starting utilization' 'core aspect' 'u_raw_bank0.u_macro faces east' 'stands R90, not one of' \
  'on the north edge, the table says west' 'the table says M' 'stands south of' 'not on west and east alone' \
  'within the halo of u_res_bank1' 'on no chain' 'full, more than' 'SLVT on'
