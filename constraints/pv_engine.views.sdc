# functional constraints without port drivers, for the hand-off timing views: a driving cell on clk would
# be counted into every arc of the views
set ::sdc_views 1
source constraints/pv_engine.func.sdc
