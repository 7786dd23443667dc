[frozen]
except = ["u_regs/clear_on_read_reg"]
