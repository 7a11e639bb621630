# pnr-02 with row C's gap between u_pdec and u_psub
source runs/trials/pnr-02.tcl
set macro_rows {
  {A R0 {u_coef0 u_coef1 u_coef2}}
  {B MX {u_coef3 u_hist gap u_pmet}}
  {C MX {u_pdec gap u_psub u_erase}}
}
