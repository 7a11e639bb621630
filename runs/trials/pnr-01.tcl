# rows as first planned: row C's gap at its east end, a 120 um gap in row B with rows in it, slits open
set macro_rows {
  {A R0 {u_coef0 u_coef1 u_coef2}}
  {B MX {u_coef3 u_hist gap u_pmet}}
  {C MX {u_pdec u_psub gap u_erase}}
}
set least_gap 120.0
set clear_gaps {}
set close_slits 0
