ingress.patch
