d4047a27d211e8f87cc450e8f80ef917  final.def
