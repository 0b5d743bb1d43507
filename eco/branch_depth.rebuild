u_detector.u_branch.square_i[[]*
u_detector.u_branch.square_q[[]*
u_detector.u_branch.sum_i[[]*
u_detector.u_branch.sum_q[[]*
