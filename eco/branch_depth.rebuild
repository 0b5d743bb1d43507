u_detector.u_branch.square_i[[]*
u_detector.u_branch.square_q[[]*
