u_lite_regs.answer_data[0]$_DFFE_PP_:data
u_lite_regs.answer_data[1]$_DFFE_PP_:data
u_lite_regs.answer_data[2]$_DFFE_PP_:data
u_lite_regs.capture_irq_enable$_DFFE_PP_:data
u_lite_regs.interrupt_level$_DFF_P_:data
