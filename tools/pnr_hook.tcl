# SETTINGS OF THE PLACE AND ROUTE TOOL
# laypnr's repairs also buffer nets into or over hardened blocks, and reset nets, against
# crosstalk (RSZ-9972). No limit of the design asks for that, and at the top it added
# over 1,300 buffers on the band's long nets, so those cures are turned off. The setting
# is kept in the database, and is made again whenever a script loads a design.
proc apply_tool_settings {} {
  set_signoff_parts -noise_cures 0
}

foreach command {read_db link_design} {
  rename $command ${command}_plain
  proc $command {args} [string map [list @COMMAND@ $command] {
    set result [@COMMAND@_plain {*}$args]
    apply_tool_settings
    return $result
  }]
}

# THE FLOW'S SCRIPT
source $::env(PNR_SCRIPT)
