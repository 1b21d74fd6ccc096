.. Written by `make eco-compare` (scripts/eco_table.py) from `make eco-headroom`
   on each revision's final database with its own sign-off run's parasitics
   and constraints, and from each revision's hold-buffer check.

=====  ======  ==============================  ================  =================
Mode   Corner  Figure                          Base (binner)     ECO (binner_eco)
=====  ======  ==============================  ================  =================
func   SS      setup WNS                       17.0 ps           16.7 ps
func   SS      hold WNS at 10 ps               15.4 ps           15.3 ps
func   SS      hold endpoints < 0 at 10 ps     0                 0
func   SS      worst data input slew           90.0 ps           70.8 ps
func   SS      data input pins > 75 ps         147               0
func   SS      all pins > 75 ps (timer)        202               5
func   FF      setup WNS                       250.1 ps          250.0 ps
func   FF      hold WNS at 10 ps               -2.5 ps           2.9 ps
func   FF      hold endpoints < 0 at 10 ps     5                 0
func   FF      worst data input slew           81.2 ps           64.7 ps
func   FF      data input pins > 75 ps         7                 0
func   FF      all pins > 75 ps (timer)        8                 1
shift  SS      setup WNS                       719.3 ps          718.5 ps
shift  SS      hold WNS at 10 ps               15.4 ps           15.3 ps
shift  SS      hold endpoints < 0 at 10 ps     0                 0
shift  SS      worst data input slew           90.0 ps           70.8 ps
shift  SS      data input pins > 75 ps         147               0
shift  SS      all pins > 75 ps (timer)        202               5
shift  FF      setup WNS                       856.3 ps          856.0 ps
shift  FF      hold WNS at 10 ps               -2.5 ps           2.9 ps
shift  FF      hold endpoints < 0 at 10 ps     5                 0
shift  FF      worst data input slew           81.2 ps           64.7 ps
shift  FF      data input pins > 75 ps         7                 0
shift  FF      all pins > 75 ps (timer)        8                 1
--     --      hold-buffer share of cell area  3.93% (limit 8%)  3.97% (limit 10%)
=====  ======  ==============================  ================  =================
