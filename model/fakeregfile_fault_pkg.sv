package fakeregfile_fault_pkg;

  // instances number themselves at time 0; +mbist_fault=N plants a stuck bit in instance N
  int instances = 0;

  // hierarchical name of the instance that holds the planted fault
  string planted = "";

  function automatic int mark_planted(string name);
    planted = name;
    return 1;
  endfunction

  function automatic int claim_index();
    int index;
    index = instances;
    instances = instances + 1;
    return index;
  endfunction

endpackage
