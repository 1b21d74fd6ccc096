source constraints/views.sdc
source constraints/eco/revision.sdc
