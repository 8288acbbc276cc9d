
  // SAME STATE
  // Both copies read one set of register values, which holds the invariant of the request port. The register valid0
  // of the request port takes the name of the top's head_valid when flattened.
  always @(*)
    assume (!\in_u_req_port.valid1.q  || \in_head_valid.q );
